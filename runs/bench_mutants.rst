Bench and mutants at the top level
==================================

``signoff run signoff/birjand_eq.toml --only lock,design,bench,mutants -j 6``
(run ``fn_top_1``, commit 8612940; its output is in ``fn_top_1/signoff.txt``).

The bench passed every run but the power-up run, whose RTL checks fired at the
first clock edges from a random start, before the reset pipeline had reached
their blocks. The checks now start only once their block has seen its reset
(a declaration-initialized flag used by the checks alone), and the power-up
run passes (run ``fn_top_2``, commit f83791c).

Mutants passed, 26 of 30 over all modules and 14 of 20 in control logic, in
858 s. The control bar is 70%, so 14 of 20 passes with nothing to spare. The
survivors need better tests:

.. list-table::
   :header-rows: 1

   * - number
     - place and change
     - what a test would need
   * - 9
     - ``eq_coef_buffer`` select compare inverted on release
     - a slot whose symbol changes reload both coefficient sets in turn, checked word by word after symbol 2
   * - 13
     - ``eq_final_stage`` saturation constant bit 1
     - a data word that saturates a result element
   * - 27
     - ``eq_lane`` credit pulse not blocked in reset
     - a pilot word taken in the cycle a core reset begins
   * - 29
     - ``eq_top_status`` slot-done count not cleared
     - two slots with a core reset between them
   * - 92
     - tracker engine issue held
     - a builder and solver program overlapping
   * - 93
     - ``eq_final_stage`` start condition
     - back-to-back groups at full rate into the final stage
   * - 97
     - ``eq_pilot_store`` input buffer gate always open
     - a random power-up state with a pilot word in the input buffer before reset
   * - 101
     - tracker engine destination busy bit
     - a program whose dependent instruction issues early
   * - 108
     - ``eq_pilot_store`` slot release not counted
     - three slots in one run
   * - 109
     - tracker correlator layer select in the write
     - a channel whose two layers differ in the Doppler state

Before the fix of the part-selects written with a variable index, the
unmutated workload failed on the RTL as Yosys writes it. The interpolator's
and final stage's element writes now use constant indices, and the mutants run
starts from a passing bench.

Later bench runs
----------------

``signoff run signoff/birjand_eq.toml --only lock,design,bench -j 6``:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - bench
     - group-symbol cycles
     - first result
     - symbol change
   * - ``fn_top_2``
     - f83791c
     - 12 of 12
     - 91
     - 1,569
     - 0
   * - ``fn_top_3``
     - 1a325a9
     - 12 of 12
     - 91
     - 1,569
     - 0

``fn_top_2`` ran on the tracker with one shared engine, ``fn_top_3`` after its
register-file clock gates. The first result moved from 1,227 cycles
(``fn_top_1``) to 1,569 with the shared engine. ``scripts/run_slot.sh`` at
1a325a9 measured two whole slots of 211,711 cycles each, both matching the
model word for word.

Doppler sweep
-------------

The bench gained ``+test=doppler``: 13 generated slots from standstill to
115% of the 500 km/h Doppler, each after a 16-cycle core reset, one frozen by
``TRACK_CONTROL`` and two with interference bursts that saturate every result
part. ``+test=workload`` now checks the whole slot (18,228 words, slot time
211,711 of 245,760 cycles). Two whole mutant draws at the top level with these
runs (build folder ``build/cov``, commit after e281ce1) caught 27 of 30 and 16 of
20. Survivor 13 (the final stage's saturation constant) is caught since the
bursts. Survivors 26, 29, 92, 97, 105 and 106 remain: 26 and 97 need a lane
input buffer that backs up across a core reset, 29 and 105 need slots in a
row, which only ``scripts/run_slot.sh`` runs, 92 needs back-to-back groups at
the full data rate, and 106 probably changes only the intake's pacing.
