Verification
============

The top-level testbench (``tb/birjand_eq_tb.sv``) drives ``birjand_eq`` only
through its ports and compares every result word with the whole-block model.
It was written from the Interface chapter and the numerics of the unit
chapters, not from the RTL. The tracker is tested where it stands, by this
bench, so its design file (``designs/eq_tracker.json``) names it with the
instance ``dut.u_tracker``. The lane has a bench of its own at its pins
(Lane testbench), which ``designs/eq_lane.json`` names. The three design
files are written by
``scripts/design_json.py`` from the module hierarchy in ``rtl/``, and
``--check`` reports a file that is out of date.

Testbench
---------

The bench holds the design once, as ``dut``, with three models of its neighbours and a result checker around it.

.. list-table::
   :header-rows: 1

   * - part
     - file
     - function
   * - pilot source
     - ``tb/birjand_eq_tb.sv``
     - offers a queue of pilot words on ``pilot_valid``, holds a word until it is taken, and adds random gaps and pauses when a run asks for them; without gaps ``pilot_valid`` is high whenever the queue holds a word
   * - symbol buffer
     - ``tb/eq_tb_symbol_buffer.sv``
     - takes requests with random ``data_req_ready`` and stall stretches, checks that the addresses follow result order, and answers with two beats at a random latency within the 32-cycle bound
   * - register host
     - ``tb/eq_tb_register_host.sv``
     - four-phase accesses on ``reg_clk``, with the fields changed to random values once ``reg_ack`` has risen
   * - result checker
     - ``tb/birjand_eq_tb.sv``
     - compares ``dmp_data``, ``dmp_symbol`` and ``dmp_last`` with the expected stream and records the cycle of each word

``clk`` runs at the period given by ``+period_ns`` and ``reg_clk`` at
4.069 ns, with an offset so that their edges drift against each other. Every
part samples the design's outputs on the rising edge and drives its inputs
on the falling edge, so no result depends on the order of processes inside
one time step. Both resets are driven asynchronously, at a random point of
the clock period, and held for exactly the stated number of periods when a
run tests the minimum length. A watchdog ends each run with ``BENCH FAIL`` if
its expected words have not all arrived by a run-specific cycle count, and
the bench stops early after 200 errors.

Checks made in every run:

- Every result word equals the model's, in symbol and group order, with
  ``dmp_symbol`` and ``dmp_last`` as the word's position gives them.
- A result word with none expected fails the run. Words that follow a
  partial check (a run that stops before the slot's end) are not compared.
- ``pilot_ready`` and ``data_req_valid`` are low at every rising edge while
  ``rst_n`` is low, and no transfer is taken then.
- After ``rst_n`` rises, ``pilot_ready`` is high by the 25th rising edge,
  which is the core being up within 24 cycles.
- Data requests are consecutive in (symbol, group) order from symbol 0 and
  group 0 after each core reset.
- ``reg_ack`` rises only while ``reg_req`` is high, is low when a request is
  raised, and is low from the third ``reg_clk`` edge of a register-port reset.

Embedded checks
~~~~~~~~~~~~~~~

Nine units carry assertions of their own, which every run of every bench
evaluates: ``eq_data_buffer``, ``eq_lane_control``, ``eq_pilot_store`` and
``eq_result_buffer`` in each lane, and ``eq_top_broadcast``, ``eq_top_fetch``,
``eq_top_intake``, ``eq_top_merge`` and ``eq_top_status`` at the top level.
The tracker has none. A failed assertion fails the run.

A unit's checks are armed once its reset has been asserted for five
consecutive cycles, and from then on they are evaluated in every cycle
outside reset. The top level's reset pipeline and the lanes' two reset
stages have no reset of their own, so from a random power-up state a unit
can see a reset pulse of up to two cycles (top level) or four cycles (lane)
before the real reset arrives. A check armed by such a pulse would judge
registers that still hold their power-up values. A real core reset lasts at
least 16 cycles, so it always arms the checks.

Synthesis ignores the assertions (``--ignore-assertions``). The arming
registers and the check-only registers of ``eq_top_broadcast`` and
``eq_top_merge`` drive nothing else, so Yosys removes them and no check
reaches a netlist. Yosys still numbers their cells, however, so a change to
a check can change the synthesized netlist of its unit.

Vectors and model
-----------------

``model/generate.py`` draws one carrier (217 resource blocks, 30 kHz
spacing, 4 receive antennas, 2 layers) with a fixed seed and writes the files
in ``tests/cases/``. The channel has two opposite Doppler paths of a
two-sided track at 500 km/h and an assumed carrier of 3.5 GHz (Doppler
+-1,621 Hz), each a small cluster of delayed taps, plus one interferer with
its own Doppler and white noise. Channel estimates are the true channel of
each group, with estimation noise, quantized to 8-bit mantissas with the
smallest block exponent that fits. Residuals are interference plus noise at
one DMRS resource element per group, as 16-bit integers. Data symbols are
16-QAM on layer 0 and QPSK on layer 1, and the received samples are rounded
and clipped to 12 bits.

.. list-table::
   :header-rows: 1

   * - setting
     - value (sample units)
   * - channel element, rms
     - 256
   * - interferer element, rms
     - 80
   * - noise per antenna, rms
     - 14
   * - estimation noise, rms
     - 7

``model/birjand_eq.py`` is the whole-block model. It applies the intake rule
(words are dropped until an estimate word with DMRS index 0 and group 0),
feeds every word of a slot to the tracker model (``model/tracker.py``), and
after the slot's 2,604th word runs the lane model (``model/lane.py``) on each
group and symbol with that symbol's coefficient set and the group's
covariance inverse. The words come out in symbol order and then group order.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pilots.hex``
     - two slots of pilot words, channel continuing from slot 0 to slot 1
   * - ``data.hex``
     - one slot of symbol-buffer beats, served for every slot
   * - ``expect_slot0.hex``
     - slot 0 after a core reset, default registers
   * - ``expect_slot1.hex``
     - slot 1 following slot 0
   * - ``expect_regularization.hex``
     - symbol 0 of slot 0 after a core reset with ``REGULARIZATION`` = 2048
   * - ``evm.txt``
     - the model's EVM against the sent symbols, for information

The symbol buffer is the same for both slots, so slot 1's results are exact
but its EVM is meaningless. The expected files follow the models, so they
must be regenerated whenever ``model/lane.py`` or ``model/tracker.py``
changes. The model's EVM on slot 0 is -15.5 dB (16-QAM) and -15.6 dB (QPSK).
The limit is the covariance estimate from three residuals per resource block:
the same filter with the true interference covariance gives about -24 dB.

Doppler sweep
~~~~~~~~~~~~~

The same generator writes 13 further slots, each drawn with its own channel
from a second seed and processed by the model from a core reset. Each layer
has its own Doppler, as from two transmission points seen at different
angles to the track, and keeps both path clusters, mirrored on layer 1 so
that its stronger path comes from the other direction. The slots cover the
tracker's candidates from a train at a standstill to 115% of the 500 km/h
Doppler, beyond the last candidate, where ``re rho4`` falls below zero and
the tracker takes candidate 63 without a search. The registers are set per
slot. Slots 1 and 2 also carry an interference burst (rms 2,500) on the
data of groups 12 to 59 that their residuals do not show, so that every part
of a result word saturates at both bounds in every lane (335 parts of the
checked words). Slot 12 is processed with the Doppler estimate frozen, which
after a reset is candidate 0 with ``beta`` = 0.

.. list-table::
   :header-rows: 1

   * - slot
     - Doppler, layer 0 and 1 (Hz)
     - ``REGULARIZATION``
     - ``WIENER_NOISE``
     - ``TRACK_CONTROL``
     - candidates chosen
   * - 0
     - 97, 1,508
     - 128
     - 164
     - 0
     - 4, 59
   * - 1
     - 568, 1,865
     - 512
     - 82
     - 0
     - 22, 63 (no search)
   * - 2
     - 0, 1,005
     - 128
     - 400
     - 0
     - 1, 39
   * - 3 to 11
     - 73 to 1,573
     - 64 to 2,048
     - 120 to 1,000
     - 0
     - 18 further candidates from 3 to 61
   * - 12
     - 195, 324
     - 128
     - 164
     - 1
     - 0, 0 (frozen)

``doppler.txt`` lists every slot with its candidates, ``beta`` and EVM on
symbol 0. The 13 slots reach 25 of the 64 candidates and 54 of the 63
boundaries. A sweep that reached every candidate would need at least 31
slots, about 2.2 million cycles, which is far beyond the time the sign-off
runs may take.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``doppler_pilots.hex``
     - the 13 slots of pilot words, 2,604 each
   * - ``doppler_data.hex``
     - each slot's symbol-buffer beats of groups 0 to 59 of symbol 0
   * - ``doppler_expect.hex``
     - each slot's first 120 result words
   * - ``doppler_settings.hex``
     - each slot's ``REGULARIZATION``, ``WIENER_NOISE`` and ``TRACK_CONTROL``
   * - ``doppler.txt``
     - the slots' settings and the model's candidates, ``beta`` and EVM, for information

Aligned-residual slot
~~~~~~~~~~~~~~~~~~~~~

``tests/cases/generate_aligned.py`` keeps slot 0's estimate words of
``pilots.hex`` and draws each resource block's three residuals as the
aligned kind of the tracker model's self-test: one interferer of 2**6 to
2**16 sample units, seen by each residual with a phase of its own, and noise
of 2**0 to 2**7. At ``REGULARIZATION`` 64 the builder's projections then
cancel, so the lower parts of its 32-bit coefficients move the covariance
words. It writes the slot to ``aligned_pilots.hex`` and the 1,302 result
words of its symbol 0, with the symbol buffer of ``data.hex``, to
``aligned_expect.hex``. The two files derive from ``pilots.hex``,
``data.hex`` and the models, so they must be generated again whenever any
of these changes. ``--check`` reports a file that is out of date, but no
run, CI step or sign-off check calls it.

Runs
----

The runs are listed in ``design.json`` and named by their plusargs. Each
sets its own seed. ``+words=N`` changes how many result words a run checks,
and ``+cases=DIR`` reads the vectors from another folder. The tracker's
design file lists the workload, the range run and the whole Doppler sweep
in four runs, so that its own tables are covered (see Coverage). The times
are processor seconds of the Verilator build on a shared machine. All twelve
runs of the top level took 19.36 s together in sign-off's bench check
(``rtl_simulation_s``, ``signoff --only mutants`` at 560a011), against the
40 s that the check allows. Those of the tracker take 28 to 31 s.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``test=workload``
     - slot 0 of pilots at full rate, no stalls, response latency 4, and slot 1 offered once slot 0's symbol 1 is out, so that its DMRS index 1 waits for slot 0's ``sts_slot_done`` (267,998 cycles, 6.0 s)
     - the whole of slot 0 (18,228 words) against the model, ``SLOT_COUNT`` = 1 and the figures of the slot time, which the locked slot goal judges; the first 200 words of slot 1, processed on the pilot stores 3, 0 and 1 and on the tracker's state after slot 0; in both slots, each block of DMRS index 2 from block 6 on taken at most 110 cycles after the block before it, the builder's 109 slots and one cycle between bodies
   * - ``test=gaps``
     - ``pilot_valid`` low in 40% of cycles and pauses of 10 to 60 cycles, inside and between resource blocks
     - the first 600 words of symbol 0, which depend on every coefficient set and inverse
   * - ``test=stalls``
     - slot 0 and then slot 1 at full rate, ``data_req_ready`` high 60% of the time with stalls up to 80 cycles, latency 1 to 30
     - 1,422 words of slot 0 across the first symbol change; the intake takes all of slot 1's DMRS index 0 words, then holds (no word taken for 1,500 cycles, at most 80 more than DMRS index 0)
   * - ``test=power_up``
     - both resets together at their minimum lengths (16 ``clk`` and 8 ``reg_clk`` cycles) from a random start, ``pilot_valid`` high across the release
     - first read after ``reg_rst_n`` rises, core up within 24 cycles, register reset values, the first 200 words of the slot
   * - ``test=resets``
     - both resets together at their minimum lengths, then ``reg_rst_n`` alone during intake with a core register read in flight, and ``rst_n`` alone (16 cycles) during results while data requests are stalled, with ``pilot_valid`` high across every edge
     - first read after ``reg_rst_n`` rises; a ``REGULARIZATION`` write issued during the core reset is acknowledged only after ``rst_n`` rises and reads back; the rest of slot 1 is dropped; the next slot matches the model with the new register value; ``DROP_COUNT`` equals the words dropped
   * - ``test=register_reset``
     - a write to ``REGULARIZATION`` cut by ``reg_rst_n`` (8 cycles) in each ``reg_clk`` cycle of the transfer; a 200-cycle core reset with register traffic
     - the register reads either the old or the sent value, never a mix, and the same again later; ``STATUS`` bit 0 is 1 during the core reset; ``ID`` answers; a ``WIENER_NOISE`` write waits for the core and then reads back
   * - ``test=intake``
     - estimate and residual words of other DMRS indices, a residual with DMRS index 0 and group 0, an estimate of group 1, then a slot
     - the residual does not open the intake (the slot matches the model) and ``DROP_COUNT`` is 8
   * - ``test=backpressure``
     - ``data_req_ready`` high 35% of the time with stalls up to 250 cycles, latency 20 to 30 with idle cycles between beats up to the bound, register accesses throughout
     - 400 result words; reset values of every register, unused bits and addresses read 0, writes to read-only registers and unused addresses have no effect
   * - ``test=doppler``, ``+first=F +slots=N``, ``+aligned=1``
     - sweep slots F to F+N-1; before each slot after the first, 200 to 600 of its words stream in at full rate and a core reset of 16 cycles cuts them, the rest are dropped after it, and the slot follows whole; registers written once the core is up; the first of the last block's three residuals held 0 to 1,000 cycles and the others 0 to 400, which moves the builder's last steps against the solver's start, when the two share the engine's multipliers (3 slots: about 212,600 cycles, 4.8 to 5.1 s; 4 slots: 283,758 cycles, 7.5 s). With ``+aligned=1``, as sign-off runs it, a core reset and one more slot follow at ``REGULARIZATION`` 64, with slot 0's estimates and residuals from ``aligned_pilots.hex`` in which each block's three residuals share one interferer (about 41,000 cycles more)
     - ``WIENER_NOISE`` reads back; each slot's first 120 words against the model; no word from a slot after the reset that ends it; ``DROP_COUNT`` equals the words dropped; all 1,302 words of the aligned slot's symbol 0 against ``aligned_expect.hex``, bit for bit
   * - ``test=range``
     - one slot from ``tests/cases/range_*.hex``, in which each layer of each group has its own gain, from about one LSB to beyond full scale; each layer sees the paths from one direction of the track only
     - all 1,302 words of symbol 0 against the model; the vectors cover channel exponents 0 to 12 on both layers, 247 saturations of the interpolated channel and a saturated ``beta`` on layer 0
   * - ``test=random_register_first``
     - random start (``+verilator+rand+reset+2``); ``reg_rst_n`` alone for 8 ``reg_clk`` cycles while the core domain is still unreset, a write to ``REGULARIZATION``, then ``rst_n`` alone for 16 cycles with the slot offered from its fall; a ``REGULARIZATION`` read raised before the first ``reg_clk`` edge after ``rst_n`` rises (1.9 s)
     - first read after ``reg_rst_n`` rises; the read after ``rst_n`` waits for the core and returns 128; core up within 24 cycles; the first 200 words of the slot; ``DROP_COUNT`` = 0
   * - ``test=random_core_first``
     - random start; ``rst_n`` alone for 16 cycles while the register domain is still unreset, the slot offered from its fall, then ``reg_rst_n`` alone for 8 cycles during intake and the three settings written again (1.9 s)
     - first read after ``reg_rst_n`` rises; ``STATUS`` = 0; the first 200 words of the slot; ``DROP_COUNT`` = 0
   * - ``test=crossing_resets``
     - random start and both resets at their minimum lengths, then a ``REGULARIZATION`` write cut by ``rst_n`` alone (16 cycles), and again by both resets together, with the fall in each ``clk`` cycle from the first ``clk`` edge that sees ``reg_req`` to 2 cycles after ``reg_ack`` falls (43 cycles each, 0.5 s)
     - the write completes and the register reads either 128 or the sent value, never a mix, and the same again; with ``rst_n`` alone in the first 6 cycles, the sent value; after ``reg_ack`` has risen, and with both resets, 128; a fall in every cycle of the write

A run that fails stands in ``signoff/pending`` with its cause until it passes.

The top level's mutant draw catches 28 of 30 and 18 of 20 with these runs.
Slot 1 of the workload run catches two of them, a pilot store that reads
slot 0's stores for slot 1 and a solver that issues in the cycle after the
symbol count is cleared, before the lag table follows. Of the four
survivors, a lane's credit pulse during reset and the final stage's start
without ``!issuing`` change no output. The status block's slot-done count
without reset needs core resets at the ends of three slots in a row and then
a fourth slot, and lane 0's input buffer entry 3 written with every word
needs two whole slots with a third behind them, nearly twice the workload
run.

On the present RTL the draw again catches 28 of 30 and 18 of 20 and leaves
the same four (560a011). Its two mutants in the covariance builder are
caught by the doppler run's aligned slot (a stuck bit of operand b's lower
part) and by the workload run's pace of DMRS index 2 (operand b's
scoreboard index loaded on the inverted enable, which changes no result
word). The pace check has no margin. The RTL reads exactly 110 cycles in
both slots and that mutant 111 in slot 1, so a change of the builder's pace
needs ``BLOCK_LIMIT_CYCLES`` and ``PACED_FIRST_BLOCK`` set again.

The reset cases of the requirements are covered as follows. The minimum
lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``reg_clk`` cycles for
``reg_rst_n``.

.. list-table::
   :header-rows: 1

   * - case
     - runs
   * - each reset alone in mid-traffic
     - ``resets`` (``reg_rst_n`` during intake with a read in flight, ``rst_n`` during results), ``doppler`` (``rst_n`` during intake)
   * - an access in the first cycle after each reset
     - ``power_up``, ``resets`` and ``random_core_first`` after ``reg_rst_n``; ``random_register_first`` after ``rst_n`` (a core register read), and ``pilot_valid`` high across every release of ``rst_n``
   * - minimum lengths, alone, from a random start
     - ``random_register_first``, ``random_core_first``
   * - minimum lengths, together, from a random start
     - ``power_up``, ``crossing_resets``
   * - in each cycle of a transfer between clocks
     - ``register_reset`` (``reg_rst_n`` alone, each ``reg_clk`` cycle), ``crossing_resets`` (``rst_n`` alone and both together, each ``clk`` cycle)

The random starts are drawn by Verilator's seed (``+verilator+seed+N``) so
that a run repeats. The embedded checks arm only after five reset cycles in
a row, so a short false reset from the unreset reset pipeline at power-up
cannot arm them (Embedded checks). While they armed on the first reset
cycle, 5 of 36 further random starts of the three new runs (seeds 1 to 12)
failed that way and no other way. With the arming rule all 36 pass
(commit 1ffe291, the bench binary of ``signoff run --only design,bench``).

Lane testbench
--------------

``tb/eq_lane_tb.sv`` drives one ``eq_lane`` at its pins as the top level and
the tracker would, following the Interface chapter (Partition ports) and the
Lane control chapter, and compares every result word with the lane model.
It deals the carrier as the top level does, so the lane receives the estimate
words of its own resource blocks from ``pilots.hex`` or ``range_pilots.hex``
and the beats of its own groups from ``data.hex`` or ``range_data.hex``, in
processing order, against four pilot credits and four data credits. The
coefficient sets and covariance inverses are those that the tracker model
computes from the same pilot files, sent as the tracker sends them. The
inverses come before the set for symbol 0, sets 0 and 1 follow back to back
at least 8 cycles after the slot's last pilot word, and set t + 2 follows
the ``sts_coef_free`` that releases set t. A result word is popped as soon
as it shows, and the next is read in the second cycle after the pop, when
the lane shows it. Inputs carry random data while their valid is low.

``tests/cases/generate_lane.py`` writes the vectors that the bench adds to
the carrier files, and ``--check`` reports a file that is out of date.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``lane_sets.hex``
     - the tracker model's 14 coefficient sets of slot 0, slot 1, the range slot, the range slot with ``REGULARIZATION`` = 32768 and the range slot a third time
   * - ``lane_inverses.hex``
     - the tracker model's 217 covariance inverses of the same five slots, by resource block; in the fifth, the inverse of resource block 13 is replaced by one that is nearly singular along layer 0 of group 39's channel (eigenvalues of -2 and about 24,000), so that the update engine's rounding leaves that group's ``alpha1`` at -1
   * - ``lane_expect_RUN.hex``
     - the lane model's result words of each run, in the lane's output order

.. list-table::
   :header-rows: 1

   * - run
     - lane
     - stimulus
     - checks
   * - ``test=workload``
     - 0
     - slot 0 whole and the first two symbols of slot 1, at full rate; slot 1's pilot words follow slot 0's at once (241,605 cycles, 0.9 s)
     - all 5,280 words; exactly 660 ``pil_credit`` pulses up to ``sts_slot_done`` (slot 0 and slot 1's DMRS index 0); ``sts_slot_done`` with the 14th ``sts_coef_free``; ``group_symbol_cycles`` and ``symbol_change_cycles`` over symbols 0 and 1
   * - ``test=range``
     - 1
     - symbol 0 of the range slot with the fifth slot's inverses, pilot words with 30% gaps and inverses with 50% gaps (15,968 cycles, 0.2 s)
     - all 324 words, 653 of whose parts saturate; group 39's reciprocal input is 0, from an ``alpha1`` of -1
   * - ``test=loaded``
     - 0
     - as the range run, with the inverses that ``REGULARIZATION`` = 32768 gives, so that 79 groups have a layer too weak (channel exponent 8 or more) for the full headroom of their small inverse (16,241 cycles, 0.1 s)
     - all 330 words
   * - ``test=stalls``
     - 2
     - four groups of random beats held in the data buffer while ``test_mode`` is high for two cycles over zeros at ``dat_data``; pilot gaps of 30% with pauses, data gaps of 40% with the two beats of a group apart and pauses of 300 to 700 cycles that empty the data buffer, pops paused up to 150 cycles; set 1 sent 50 to 300 cycles after symbol 0's ``sts_coef_free``; all inverses written again in bursts of 200 cycles while symbol 1 reads them (72,757 cycles, 0.3 s)
     - 972 words of symbols 0 to 2, those of the four held groups zero
   * - ``test=reset``
     - 3
     - random start; a lane reset of 16 cycles in symbol 0, after 60 to 260 words, while pops pause, symbol 1's beats arrive and slot 1's DMRS index 0 words are taken; random transfers at every input during the reset; slot 1 sent from the fourth cycle after ``rst_n`` rises (41,544 cycles, 0.2 s)
     - the words before the reset, then symbols 0 and 1 of slot 1 and no other word; every output but ``scan_out`` low from the third cycle of the reset to the cycle after ``rst_n`` rises

Every run also fails on a result word with none expected, a status pulse
longer than one cycle, or a credit pulse with no word or group in the lane.
Its last word is followed by 400 cycles in which no word may come out, every
credit must be back and the ``sts_coef_free`` and ``sts_slot_done`` pulses
must have their expected count. The five runs took 1.85 s together in
sign-off's bench check (``rtl_simulation_s``, ``signoff --only mutants`` at
30f6d27), and the times above are each run's wall time in that check (run
``signoff_lane_bench``).

The lane bench does not cover these cases:

- A lane reset shorter than 16 cycles, which the top level never gives.
- Covariance writes that change an inverse while the lane reads it. The
  stall run writes the same inverses again, so a delayed read must return
  the word already stored.
- ``test_mode`` while pilot words, sets or results are held. The stall run
  raises it only over held data beats, before any other transfer.
- A second slot processed whole. Slot 1 is checked for its first two
  symbols.
- ``scan_out``, which follows the last flop of a chain once the chains are
  stitched, and the scan inputs, which are held at 0.

Full slot
---------

``scripts/run_slot.sh`` builds the same bench with Verilator (three threads,
or ``THREADS``) and runs ``+test=slot``: two whole slots of pilots at full
rate, every result word of both slots compared with the model, and
``SLOT_COUNT`` read after each slot. Slot 1 is offered once slot 0's last
result word is out. Offered right behind slot 0, its DMRS index 1 would wait
about 210,000 cycles for free pilot stores, and the count from its first
offer would judge that wait. It prints the slot time of each slot
and fails above 245,760 cycles. Other plusargs run another test with the
same build.

The slot time counts from the cycle in which the slot's last pilot word is
due at full rate. The bench takes the estimator to offer the slot one word a
cycle from the first offer of its first word (estimate, DMRS index 0, group
0), so the last word is due 2,603 cycles later. An offer made during a core
reset counts from the first cycle after the reset, since no word can be
taken before. The pilot source offers the words in order and holds each
until it is taken, so a word that the intake paces is offered late. Counted
from its first offer or from its handshake, the last word follows its
predecessor by one cycle, and a slow intake of any DMRS index would not
show.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - definition
   * - ``group_symbol_cycles``
     - 91.00
     - ``test=workload``
     - lane 0's groups of symbol 1 on ``dmp``: cycles from group 0 to group 650, divided by 164
   * - ``first_result_cycles``
     - 23,248
     - ``test=workload``
     - slot's last pilot word due at full rate to its first result word (1,062 from the word taken)
   * - ``symbol_change_cycles``
     - 0
     - ``test=workload``
     - gap from group 650 of symbol 0 to group 0 of symbol 1, less ``group_symbol_cycles``, not below 0
   * - ``pilot_cycles``
     - 24,778
     - ``test=workload``
     - slot's first to last pilot word taken (DMRS index 0 and 1 take 650 cycles each, index 2 23,476)
   * - ``slot_cycles``
     - 233,390
     - ``scripts/run_slot.sh``, ``test=workload``
     - slot's last pilot word due at full rate to its last result word (both slots of the full-slot run; the workload prints it without ``FIGURE``)

With the workload run's figures the slot goal gives 23,248 + 2,309 x 91 +
13 x 0 = 233,367 cycles against 245,760. The full-slot run measures 233,390
and 233,356 cycles in its two slots, first results 23,248 and 23,214 cycles
(commit 1433300). Slot 0 counts from the first offer after reset, 11 cycles
before the design's first take. The last pilot word is due at cycle 2,627
of the workload run and taken at cycle 24,813, because the covariance
builder takes DMRS index 2 at about 36 cycles a word (108.2 a block).
Before the builder had its own datapath the goal read 275,301 and the
full-slot run 275,325, both failing.

Readings of the specification
-----------------------------

Where the Interface chapter gives no number, the bench uses these.

.. list-table::
   :header-rows: 1

   * - point
     - bench
   * - core up within 24 cycles of ``rst_n`` rising
     - ``pilot_ready`` high at the 25th rising edge at the latest
   * - a core reset ends the slot without further results
     - a word within 8 cycles of ``rst_n`` falling is accepted if it is the expected next word
   * - ``STATUS`` during a core reset
     - first read raised 3 ``reg_clk`` cycles after ``rst_n`` falls
   * - ``reg_ack`` in a register-port reset
     - low from the third ``reg_clk`` edge
   * - requests outstanding at a core reset
     - the symbol buffer still delivers their beats
   * - moment ``SLOT_COUNT`` counts a slot
     - read 300 cycles after the slot's last result word
   * - when a core register write cut by ``rst_n`` alone must be performed
     - when ``rst_n`` falls within 6 cycles of the first ``clk`` edge that sees ``reg_req``, before ``request`` can rise (R2 is at least 10 ns after ``reg_req``)
   * - when the last pilot word of a slot is due
     - 2,603 cycles after the first offer of the slot's first word, or of the first cycle after a core reset if that offer falls in one

Not checked
-----------

- The merge and broadcast latencies (4 cycles) are not visible at the ports.
  Assertions in the RTL check them, and the merge's unit bench measures
  the merge alone (see below).
- ``dmp_data``, ``dmp_symbol``, ``dmp_last`` and ``reg_rdata`` are not
  judged while their valid signal is low, since the specification gives no
  value for them.
- Words of a second slot in sequence are compared in full only in the
  full-slot run. The workload compares the first 200 words of its second
  slot, and the stalls run checks slot 1 only by the count of words taken. The
  Doppler sweep reaches each slot through a core reset.
- ``TRACK_CONTROL`` is compared only in sweep slot 12, freezing the estimate
  left by a reset, which only the tracker's run list holds. Freezing the
  estimate of a previous slot needs two whole slots.
- ``DROP_COUNT`` saturation and ``SLOT_COUNT`` wrapping need more than 65,000
  words or slots and are not reached.
- A request for symbol data is not checked to stay stable while
  ``data_req_ready`` is low, because the specification does not state that
  rule. Requests are checked for order only.
- The EVM is for information and is not a pass criterion.
- The scan ports are held at 0 and ``scan_out`` is not checked.

Coverage
--------

``signoff run signoff/NAME.toml --only coverage`` runs every run of a level
with line coverage. The top level lists the twelve runs above (the sweep's
slots 0 to 2), the tracker the workload and the sweep's four runs, and the
lane, until it had its own bench, the top level's workload. The figures below
were measured with these lists and the exclusions that follow, the top
level's before its three random-start runs were added. With the five runs
of its own bench the lane reads 99.4% of lines (888 of 893) and 98.9% of
branches (353 of 357) (run ``signoff_lane_bench``).

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - ``birjand_eq``
     - 94.4% (2,465 of 2,611)
     - 95.9% (2,494 of 2,600)
     - 88.8% (1,090 of 1,228)
     - 91.5% (1,117 of 1,221)
   * - ``eq_tracker``
     - 89.4% (1,170 of 1,309)
     - 95.7% (1,243 of 1,299)
     - 81.0% (575 of 710)
     - 92.2% (649 of 704)
   * - ``eq_lane``
     - 98.7% (859 of 870)
     - 99.0% (861 of 870)
     - 97.4% (336 of 345)
     - 98.0% (338 of 345)

With the covariance builder's own datapath the top level reads 96.1% of lines
(2,698 of 2,808) and 91.0% of branches (1,112 of 1,222), and the tracker
96.2% (1,450 of 1,507) and 91.9% (648 of 705). No run reaches the builder's
wait for the covariance staging, which needs a covariance inverse held back
by ``sts_slot_done`` for longer than a block, or a reciprocal of a value that
is not positive.

Points that no input can reach are excluded, each with its reason in the
level's configuration.

.. list-table::
   :header-rows: 1

   * - module
     - point
     - reason
   * - ``eq_top_config``
     - ``default`` of the read select
     - the register port launches a core access only for addresses 2 to 6
   * - ``eq_trk_engine``
     - operand a as a lag
     - both programs name a lag operand only as operand b
   * - ``eq_trk_engine``
     - the two clamps of the store shift
     - the programs' shifts keep the amount within -22 to 51, inside both clamps

The points still missed at the top level are these:

- 95 entries of the two theta tables, which the three sweep slots of the
  top-level run do not select (the tracker's list reaches all but 48).
- The test-mode arm of the reset synchronizers. A functional run cannot hold
  ``test_mode`` high, because it opens every clock gate and the gated
  register files then load on every cycle.
- The engine's holding register for a reciprocal result that meets a store.
  No run has produced that collision, and none is proven impossible. The
  one-cycle wait of a builder reciprocal request that meets the solver's
  (``eq_trk_recip_share``) can happen only at the end of a slot, and no
  coverage run has been made since it was added.
- The saturation of the update engine's scalars ``s`` and ``t`` at a
  negative shift (``eq_ue_writeback``), which needs a covariance word that
  is not positive semidefinite. No run's residuals lead the tracker to one,
  and only the lane-datapath unit bench reaches it, with random words.

Tracker unit bench
------------------

Besides comparing every coefficient set and covariance word with the model
bit for bit, the tracker's unit bench (Tracker chapter, Verification) judges
their accuracy in every run. ``tb/unit/eq_tracker/generate.py`` writes a
floating-point reference of each result, with 8 bits below the result's LSB
and clipped to the 16-bit output as the result is. The reference set is the
solve ``c = adj / det`` of ``Rpp + (q - 1) I`` for each layer, with the theta
and beta of the model's solve. The reference covariance word is the inverse of
``R = d I + (1/4) sum of e e**H`` over the block's residual words, at
``2**21`` per unit squared. A slot fails when the error energy of its 14 sets
over both layers is above -56.8 dB of the reference's energy, or when any
part of a covariance word is more than 1.75 LSB from the reference. These
bounds are the worst errors that the Tracker chapter gives for the solver
and the builder. Each slot's set error, its worst covariance error and the
number of its blocks beyond the bound are printed as ``FIGURE`` lines.

Seven further runs of one slot each take the registers and the residual
format to their extremes. The registers are written before the slot's first
pilot word, and those not listed keep their reset values. Each residual
vector's elements have an rms drawn log-uniformly from the range given.

.. list-table::
   :header-rows: 1

   * - run
     - channel
     - register
     - residual elements (sample units)
   * - ``noise31000``, no gaps
     - theta 0.2, beta 0.5
     - ``WIENER_NOISE`` = 31,000
     - ``2**4`` to ``2**10``
   * - ``noise40000``, 20% gaps
     - theta 0.1, beta -0.8
     - ``WIENER_NOISE`` = 40,000
     - ``2**4`` to ``2**10``
   * - ``noise65535``, no gaps
     - theta 0.3, beta 0.8
     - ``WIENER_NOISE`` = 65,535
     - ``2**4`` to ``2**10``
   * - ``clipped64``, no gaps
     - theta 0.25, beta -0.3
     - ``REGULARIZATION`` = 64
     - ``2**10.5`` to ``2**11.5``, each part clipped to +-2,047, the symbol
       buffer's range
   * - ``strong64``, 20% gaps
     - theta 0.15, beta 0.6
     - ``REGULARIZATION`` = 64
     - ``2**10.5`` to ``2**15.5``, parts saturated to 16 bits
   * - ``strong128``, no gaps
     - theta 0.3, beta -0.7
     - ``REGULARIZATION`` = 128
     - ``2**10.5`` to ``2**15.5``, parts saturated to 16 bits
   * - ``aligned64``, no gaps
     - theta 0.2, beta -0.4
     - ``REGULARIZATION`` = 64
     - the block's three residuals share an interferer of ``2**6`` to
       ``2**16``, each with its own phase and noise of ``2**0`` to ``2**7``,
       parts saturated to 16 bits

In the base run without gaps a slot also fails when its symbol-0 set leaves
more than 692 cycles after the slot's last pilot word.

Merge unit bench
----------------

``tb/unit/merge/run.sh`` builds ``eq_top_merge`` alone with
``tb/unit/merge/eq_top_merge_tb.sv`` and runs one whole slot (18,228 words
of random data) three times. Four lane models follow the lane's result port:
each shows its oldest word once it is made, keeps the old word for one cycle
after ``res_pop`` and shows the next from the second cycle. A word's latency
counts from the later of the cycle in which its lane first shows it and the
cycle in which the word before it is on ``dmp_data``, to its own cycle on
``dmp_data``, and fails above 4. Every word is checked for data, symbol and
``dmp_last``, a pop of a lane that shows no word fails, ``slot_count`` must
read 1, and ``dmp_valid`` must stay low while ``core_up`` is low. ``MERGE``
names another source of the module.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - worst latency
   * - ``isolated``, seed 1
     - each word made 1 to 6 cycles after the word before it is out, so no word waits for another
     - 2 cycles
   * - ``stream``, seeds 2 and 3
     - each lane makes its words at its own random rate, 30% of them at once
     - 2 cycles

The latency without contention is therefore 2 cycles against the 4 of the
requirements. Copies of the module in the build folder with extra register
stages on the ``dmp_*`` outputs and the module's own checks removed read 3
cycles with one stage (the bench passes) and 5 cycles with three stages,
where the bench fails every run. The bench does not see register stages
between the lanes and the merge at the top level, which are counted on the
final netlist.

Register access unit bench
--------------------------

``tb/unit/config/run.sh`` builds ``eq_top_reset``, ``eq_top_config`` and
``eq_top_reg_port`` with ``tb/unit/config/eq_top_config_tb.sv`` and the
bench's register host, and runs three seeds. Each seed reads ``SLOT_COUNT``
58 times, from a stand-in count that changes every cycle, with ``rst_n``
falling at a different offset from the ``clk`` edge that performs the read:
ten offsets within 19 ps of the edge, eight spread over the cycle and 40 at
random. Each read follows a write and read-back of ``WIENER_NOISE``, so
``core_rdata`` holds a known earlier word. Two checks are made:

- ``perform``, the configuration's reset, the synchronized request and the
  read sources change only on a ``clk`` edge.
- Where ``perform`` moves within 20 ps of an edge, the bench forces
  ``acknowledge`` and each bit of ``core_rdata`` to either value at random,
  as flops resolving an asynchronous change on their own would, and the
  word that ``reg_ack`` returns must be a count held during the access.

``RESET`` and ``CONFIG`` name other sources of the two modules. With the
core-up flag's asynchronous fall in ``perform`` every seed fails (30 to 32
changes between edges and 3 mixed words a seed). The bench runs in CI.

Checks beside the bench
-----------------------

Five checks of the project's own cover what the sign-off command does not
trace. Each fails when a tool, file or section is missing, and each has been
seen failing on a bad input in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - what it runs
     - bad inputs
   * - four-state reset
     - ``make four-state``
     - Icarus on a Yosys netlist of ``birjand_eq`` (Icarus does not read the
       RTL's array copies), every flop and memory unknown at the start, both
       resets at their minimum lengths, then 1,000 idle cycles in which every
       control output and 247 internal control signals must be 0 or 1
     - a valid flag without its reset, a clock gate closed during reset
   * - scan shift
     - ``make scan-shift LEVEL=... STAGE=...``
     - Verilator on the netlist of a stage's database, with ``test_mode`` and
       ``scan_en`` high, a pseudo-random stream through every chain at once,
       compared at each ``scan_out`` with the chain's length and inversions
     - one scan link moved, a wrong clock in the chain report, an unparsed
       report line
   * - flat timing and clocks
     - ``make flat-timing``, ``make clock-report``
     - ``sta`` over every level's final netlist and parasitics (each lane
       copy by its own path), ``func`` and ``shift`` at SS and FF, and the
       clock arrival at every flop and memory pin of the die
     - a missing or empty SPEF, a SPEF read under the wrong path, a netlist
       that does not link, an SDC without ``reg_clk``
   * - layout targets
     - ``scripts/check_layout.py``, cases by ``tests/cases/check_layout/run.sh``
     - the placed design and the flow's settings against the floorplan and
       scan targets, with the keep-out and the clock pin's place read from
       the floorplan file that the floorplan stage reads
     - a cell and an M3 wire in the keep-out's east strip, the clock pin one
       strip off, a floorplan file without ``keep_out``
   * - shares and IR
     - ``make shares``, ``make ir-sum``
     - hold-buffer share of cell area and SLVT share of cells per level and
       flat (a lane counted four times), utilization per partition, and the
       top level's worst IR drop plus the worst partition's per rail
     - a DEF with too many hold buffers, an unknown master, a truncated DEF,
       IR reports over their share or without a rail

The four-state run is on a Yosys netlist, whose multiplexers spread unknowns
more faithfully than the RTL's ``if`` statements, while its ``case``
statements are as optimistic as the RTL's. It runs one reset sequence
without traffic. The scan shift run is zero-delay and two-state, so shift
timing is left to static timing, and it shifts only, without a capture
cycle. At the top level the partitions' chains are modelled by their
lengths, and the top-level run checks the top's own two chains and the
wiring of the partitions' scan ports.
