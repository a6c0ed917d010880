Tracker accuracy and the core-register read at reset
====================================================

Three faults in the RTL and one in the top level's layout check were
mended together, before any level is laid out again.

Wiener noise
------------

The solver stored the adjugate ``A`` of ``Rpp + (q - 1) I`` in Q3.20, so its
diagonal ``q**2 - |r|**2`` saturated at 8 for ``q`` above about 2.83
(``WIENER_NOISE`` above about 30,000). It is now stored at ``2**(20 - E)``
with ``E = floor(log2 q)``, taken from the leading-zero count of a
reciprocal of ``q`` that issues ahead of ``r(11)``, and the determinant's
reciprocal absorbs ``E``. Below 16,384 the arithmetic is as before. The
program keeps 141 instructions, and each tracker figure moves 3 cycles
earlier (the reciprocal's result is used sooner than the old store of ``q``).

The tracker's unit bench now compares each set with a floating-point solve
of the model's theta and beta, bound -56.8 dB:

.. list-table::
   :header-rows: 1

   * - run
     - 4db363c's arithmetic
     - b09fe34
   * - ``WIENER_NOISE`` 31,000, theta 0.2
     - -40.1 dB, fail
     - -78.3 dB
   * - ``WIENER_NOISE`` 40,000, theta 0.1
     - -12.2 dB, fail
     - -77.5 dB
   * - ``WIENER_NOISE`` 65,535, theta 0.3
     - -0.8 dB, fail
     - -75.5 dB

The model's self-test gives -73.8 to -81.2 dB on both layers at 164,
16,384, 31,000, 40,000, 49,152 and 65,535, where the earlier arithmetic gave
-29.3 / -30.5 dB at 31,000 and -9.3 / -10.4 dB at 65,535. The top-level
bench passes 16 of 16 with the first result 25,488 cycles after the last
pilot word due (25,491 before), and the full-slot run gives 235,631 and
235,618 cycles (b09fe34).

Strong residuals
----------------

The builder stored ``u = B e'`` at ``2**19`` in 24 bits, which saturates once
a part of ``B e'`` reaches 16, that is for residual parts above about
``16 d``. Each element of ``u`` now has an exponent ``s`` of its own (0 to
6, 3 bits beside the register), the residual of the ``alpha`` dot products is
shifted left by ``s``, ``v`` carries its ``u``'s exponent and ``T`` takes
``s[i] + s[j]`` off its shift. No slot or cycle is added (6725fda).

Worst covariance error against a floating-point inverse, tracker unit bench:

.. list-table::
   :header-rows: 1

   * - run
     - b09fe34
     - 6725fda
   * - clipped64, parts of ``2**10.5`` to ``2**11.5`` clipped to 2,047, d 64
     - 8,465 LSB (107 blocks over 1.75)
     - 2.92 LSB (3 blocks)
   * - strong64, parts to the 16-bit range, d 64
     - 30,052 LSB (217 blocks)
     - 3.70 LSB (14 blocks)
   * - strong128, parts to the 16-bit range, d 128
     - 13,305 LSB (211 blocks)
     - 2.69 LSB (3 blocks)
   * - base, d 128, parts up to about 1,300
     - 4.59 LSB (1 block)
     - 4.59 LSB
   * - freeze, d 64 in its second slot
     - 3.60 LSB (5 blocks)
     - 3.60 LSB

Every run matches the model bit for bit. The 1.75 LSB of the bench is the
worst error that the Tracker chapter gave for 300 blocks of ``2**4`` to
``2**10``; base and freeze exceed it with the earlier arithmetic too, so it
was never a bound. On 20,000 model blocks of independent residuals the
worst error is 6.6 to 55.1 LSB and the 99.9th percentile 2.3 to 11.4 LSB
(Tracker chapter, Covariance builder, Accuracy). Residuals that share one
direction remain open: the error of ``alpha = 1 + e'**H B e'`` is about
``|e'|**2`` times the LSB of ``B``, which the 24-bit ``B`` and the 16-bit
``1 / alpha`` cannot hold, so an interferer of ``2**8`` to ``2**9`` gives 224
LSB at d 64 and stronger ones about 38,000. The five runs above stay in the
bench as listed misses.

Core-register read at reset
---------------------------

``perform = request_sync & ~acknowledge & core_up`` took the core-up flag,
which ``rst_n`` clears at once, into the D inputs of ``acknowledge`` and of
the 16 unreset ``core_rdata`` flops, which could resolve its fall apart.
``eq_top_reset`` now gives ``core_up_clk``, which rises on the flag's edge
and falls on the second ``clk`` edge after ``rst_n`` falls, to the access
and to the pin registers of ``pilot_ready`` and ``data_req_valid``; the flag
itself gates only the three outputs and feeds the ``STATUS`` synchronizer.
The register-access unit bench reads ``SLOT_COUNT`` 58 times a seed with
``rst_n`` falling near the performing edge. On the RTL before b826aa5 it
found 30 to 32 changes of ``perform`` between edges and 3 mixed words a
seed; on b826aa5 none.

Keep-out check
--------------

``scripts/check_layout.py`` held the keep-out to a box in
``flow/birjand_eq/targets.json`` from the earlier 456.192 um die, 0.288 um
west of the floorplan's. It now reads ``keep_out`` and ``clock_pin_y`` from
the floorplan file that the floorplan stage reads. A cell at x 172.138 to
172.300 um passed before and fails now, and one at x 132.138 to 132.300 um
failed before and passes now (``tests/cases/check_layout``).

Not run
-------

No level has been synthesized, placed or routed with these changes in this
record, the top level's crossings check has not run on them (it needs the
partitions' views), and ``s = 6`` of the builder's exponent is reached by no
run.
