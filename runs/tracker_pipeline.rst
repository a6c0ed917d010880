Tracker pipeline
================

After detailed placement the tracker of the builder's own datapath read
-28.1 ps of setup slack (TNS -3,801.9 ps, 4db363c), and the clock stage's
repair could not close it. Three groups of paths were left, each a single
register stage with too much logic in it. From the placement and repair
reports, and the last line of the clock stage's repair in the run of the
unchanged RTL that was in progress during this work:

::

    u_correlator/product_im_3[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  950.07  978.12  -28.06 (VIOLATED)
    u_builder/g_staging[4].staging_entry[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  949.65  974.04  -24.40 (VIOLATED)
    u_builder/acc_im[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  959.32  980.12  -20.80 (VIOLATED)
        final |       0 |     242 |        1 |      0 |     4 |    +0.0% |  -87.983 |   -22522.6 |   -49112.2 |   1277 | u_builder/g_staging\[6\].staging_entry\[9\]$_DFF_P_/D

The correlator formed each antenna's complex product, two 17 x 7-bit
products and their sum, in one stage from the beat registers (30 cells). The
builder combined the engine's two carry-save products and its own by form
in five levels of 3:2 compression and added them into the 50-bit
accumulator in the same stage. The staging path chose the old entry of
``B`` by a ten-way multiplexer on ``s5_entry`` and then subtracted ``T``,
added the output's rounding constant and saturated.

Change
------

The correlator now reduces the 15 and 16 rows of each part (modified
Baugh-Wooley, modulo ``2**24``) to a sum and a carry word, which are
registered and added one stage later. The sum over the antennas, the
alignment and the correlation accumulation each move one stage later, and
the power path keeps its stages, so the slot signal and the pipeline-empty
test at the input are unchanged. The old reference's power is taken from a
copy of the reference register, so the products' fan-out is off that path.

The builder registers the combination by form as a sum and a carry word per
part, with the group's starting value folded in, so the accumulator's loop
is one 3:2 level and the carry-propagate adder. Its base is a second copy of
the sum, cleared at a group's end, because the slot after one that ends no
group always continues it. The added stage is won back twice. A stored
group starts from ``2**(k-1)``, so the store shift needs no rounding
increment and shares a stage with the saturation and the writes of ``u``,
``v`` and ``B0``. The slot that uses a reciprocal issues in the cycle in
which the result arrives. The old entry of ``B`` is read one stage ahead of its correction,
with 128 already added in a block's final step. An assertion in the RTL
checks that no write of the same entry falls between the read and its use.
With ``element_entry`` changed to give entry 0 for element 1 in a copy of
the RTL, the unit bench stopped on that assertion at cycle 2,835.

No latency at the ports changed, so the interface, the plan and the model
are unchanged. The Tracker chapter describes the new stages.

Results
-------

Synthesis is ``make eq_tracker-synth NUM_CORES=2`` (6 to 8.5 minutes each)
on the RTL before (29ed7ef) and after the change. The timing figures are
estimates from OpenSTA on the synthesized netlist at SS with an ideal clock,
no wires, 30 ps uncertainty and the 5% derate, and from the same netlist
after OpenROAD's ``repair_timing`` with a 300 ps setup margin, without
placement (gate sizing, threshold swaps and cloning only, so the mapping's
downsized gates do not decide the figure). Nothing was placed or routed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - correlator products (``product_*_3``), synthesized / sized, ps
     - +7.2 / +61.7
     - +218.8 / +299.2
   * - correlator ``reference_power_3``, ps
     - +16.7 / +164.6
     - +232.2 / +300.1
   * - builder accumulator (``acc_*``), ps
     - +66.0 / +167.7
     - +197.7 / +300.3
   * - builder staging (``staging_entry``), ps
     - +90.4 / +129.6
     - +145.2 / +251.9
   * - builder ``B`` entries (``g_b``), ps
     - +107.5 / +167.1
     - +139.0 / +250.6
   * - worst of the correlator / builder / reciprocal, synthesized, ps
     - +7.2 / +66.0 / +154.6
     - +216.0 / +139.0 / +40.7
   * - the same, sized, ps
     - +61.7 / +129.6 / +217.4
     - +275.1 / +187.3 / +158.5
   * - flow's synthesis, cells / area, um2
     - 89,223 / 12,547
     - 87,631 / 12,528
   * - size check, logic cells (at most 84,000) / registers
     - 82,795 / 10,588
     - 81,449 / 11,247
   * - ``pilot_cycles`` (DMRS index 2 at 119.2 cycles a block)
     - 27,164
     - 27,164
   * - ``group_symbol_cycles`` / ``first_result_cycles`` / ``symbol_change_cycles``
     - 91 / 25,491 / 0
     - 91 / 25,491 / 0
   * - full-slot run (``scripts/run_slot.sh``), slot 0 / slot 1 cycles
     - 235,633 / 235,621
     - 235,633 / 235,621
   * - unit bench ``covariance_block_cycles``
     - 122
     - 122

The repair's margin was 300 ps, so a sized figure near +300 ps is a lower
bound. The products' carry-save rows map to fewer cells than Yosys's own
multipliers, so the partition is 1,346 logic cells smaller although it has
659 more registers.

In the synthesized netlist each module's paths are relaxed by the mapping up
to about its own worst path, so the builder's synthesized figures rest on
its ``B`` entries and its issue path, and they moved by 40 to 60 ps between
the four syntheses of this work with small RTL changes. The partition's
worst path after the change is in the reciprocal, whose RTL did not change:
+40.7 ps synthesized against +154.6 ps before, +158.5 ps sized against
+217.4 ps. By either measure the accumulator gains about 130 ps and the
staging 55 to 120 ps, short of the 150 ps aimed at. What is left of the
staging path is the 25-bit subtraction of ``T``, the same as on the path
into ``B``.

A further stage for the staging alone (the difference registered, then
rounded and saturated) was tried. It matched the model in the unit bench
and both sign-off benches, but the first result came one cycle later
(``first_result_cycles`` 25,492, full-slot run 235,634 and 235,622), which
would change the measured slot budget in the plan, so it was not kept.

Checks run
----------

All on the changed RTL, each passing:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/eq_tracker.toml --only bench``
     - 9 of 9 items, 129 s
   * - ``signoff run signoff/birjand_eq.toml --only bench``
     - 16 of 16 items, 117 s
   * - ``signoff run signoff/eq_tracker.toml --only design``
     - 14 of 14 items, 22 s
   * - ``signoff run signoff/eq_tracker.toml --only size``
     - 81,449 cells (at most 84,000), 48 s
   * - ``tb/unit/eq_tracker/run.sh``
     - four runs match the model (42, 42, 42 and 28 sets, 651, 651, 651 and
       434 covariance words)
   * - ``scripts/run_slot.sh``
     - two slots match the model, 149 s

Not run: placement, the clock tree and routing of the changed tracker, so
the placed slack of these paths is not known; the gate-level simulation,
coverage, mutant, equivalence and four-state checks. The builder's issue
path and the reciprocal's normalization are the next paths to watch after
placement.
