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

Lane bench at its pins
----------------------

The lane's own draw caught 26 of 30 only with the port bench as an
``[[extra_bench]]``, which does not count at a release. The top-level bench,
which saw the lane as ``dut.u_lane0``, caught 23 of them alone, because the
top level never holds a coefficient set back, never writes an inverse while
a symbol reads it and never raises ``test_mode``. The lane now has a bench
of its own, ``tb/eq_lane_tb.sv``, which drives it at its pins and compares
every word with the lane model (Verification chapter, Lane testbench). The port
bench's three cases are part of its stall run, so ``signoff/eq_lane.toml``
no longer lists an extra bench. The workload run also checks that a new
slot's DMRS index 0 words are taken while the previous slot is processed,
and only those, which finds a broken new-slot detection without a second
whole slot.

A second draw (``--seed 7``) of the first version of the bench left two
survivors that a test could reach. Arbitration of the shared multiplier
went wrong only when the final stage starts late against the interpolator,
so the stall run now pauses the data for 300 to 700 cycles at random, which
empties the data buffer. The covariance exponent's limit for a weak channel
was never reached, because no group of the committed slots has both a weak
layer and a small inverse, so the loaded run sends the range slot's
inverses for ``REGULARIZATION`` = 32768, where 79 of lane 0's groups have
both.

``signoff run signoff/eq_lane.toml --only design,bench,mutants,coverage -j 2
--out build/signoff_lane_bench`` (run ``signoff_lane_bench``, 10 min) and
``signoff run signoff/eq_lane.toml --only mutants --seed 7 -j 1 --out
build/signoff_lane_seed7`` (run ``signoff_lane_seed7``, 15 min):

.. code-block:: text

   PASS  bench        8 of 8 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 595 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 861 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - top-level bench and port bench (``runs/signoff_eq_lane.txt``)
     - lane bench (``signoff_lane_bench``, ``signoff_lane_seed7``)
   * - mutants, all modules, default draw
     - 26 of 30, 23 by the design's own bench
     - 26 of 30, all by the design's own bench
   * - mutants, control, default draw
     - 19 of 20
     - 19 of 20
   * - mutants, ``--seed 7``
     - not run
     - 28 of 30, 19 of 20 (26 and 19 before the data pauses and the loaded run)
   * - coverage, lines and branches
     - 99.0% and 98.0% (older RTL)
     - 99.4% (888 of 893) and 98.9% (353 of 357)
   * - simulation time of the runs
     - 6.3 s (the top level's workload alone)
     - 1.73 s (five runs, ``rtl_simulation_s``)

No survivor of either draw changes an output under inputs that the
specification allows, for the reasons below. Sign-off's proof did not finish
for any of them.

.. list-table::
   :header-rows: 1

   * - draw and number
     - place and change
     - why no test reaches it
   * - default 3
     - ``eq_ue_writeback`` constant of a length below 16, bit 0 inverted
     - the length is only compared with 15, and a 4-bit constant stays at or below 15
   * - default 5
     - ``eq_reciprocal`` partial product bit 1 inverted
     - all 32,768 normalized inputs give the same reciprocal (``runs/bench_partition_mutants.rst``)
   * - default 30
     - ``eq_lane_datapath`` final stage's result valid stuck at 1, leaving the tag alone
     - the multiplier's tag stages have no reset, so only a lane reset shorter than those five stages, falling as the final stage issues the last product of a word, leaves a final-stage tag without a product behind it. The top level's reset lasts at least 16 cycles, which flushes the tags.
   * - default 107 (control)
     - ``eq_update_engine`` setup flag without its reset
     - the flag only loads the block exponents, which the next group's setup loads again before they are used
   * - seed 7, 9
     - ``eq_final_stage`` bit 8 stuck at 1 in the compare with -32768
     - a value below -32768 with bit 8 clear lies below -33024, so adding 256 keeps it below the bound
   * - seed 7, 27
     - ``eq_wiener_interp`` bit 3 of the shifted value inverted in the compare with 32767
     - inverting a bit below bit 15 cannot move a value across 32767
   * - seed 7, 99 (control)
     - ``eq_cov_store`` read request stuck at 1
     - the store is read in every cycle without a write, and the captured inverse changes only when the next group's block is read, after the datapath has released it. A difference needs an inverse changed during its slot, which the tracker never sends.

With one bit of word 200 of ``lane_expect_range.hex`` changed (a copy under
``build/dev/bad_cases``), the range run ends with ``BENCH FAIL`` on that word
(``error: cycle 9973: result 200: ...``). ``generate_lane.py --check`` reports
a changed ``lane_sets.hex`` as out of date.

Not run: gatesim (no synthesized or routed lane in this build folder), the
power check, whose activity now comes from the lane bench's workload run,
and the record check, for which the lane no longer prints
``first_result_cycles`` and ``pilot_cycles``. The top level's design and
bench checks still pass (``signoff run signoff/birjand_eq.toml --only
design,bench``, run ``signoff_top_bench``, bench 16 of 16 items). The
tracker's bench group was not run, since none of its files changed.

Survivors of the draw at 6725fda
--------------------------------

The top level's draw in CI at 6725fda caught 28 of 30 and 16 of 20 and left
six survivors. The workload run now offers slot 1 once slot 0's symbol 1 has
left the design and compares slot 1's first 200 words with
``expect_slot1.hex``. Slot 1's DMRS index 1 waits in the lanes' input buffers
until slot 0's ``sts_slot_done``, and slot 1 is processed on the pilot stores
3, 0 and 1 and on the tracker's state after slot 0. The run grows from
238,628 to 267,998 cycles (6.0 processor seconds in the bench check below),
and its four figures and the slot time of 235,630 cycles are unchanged.

Each survivor was run on sign-off's mutated netlist of that draw, built in a
scratch folder with the new bench, in the workload run as the mutant check
starts it (``+verilator+seed+1 +verilator+rand+reset+1``). The netlist with
no mutant passes.

.. list-table::
   :header-rows: 1

   * - number
     - place and change
     - workload run
   * - 103 (control)
     - ``eq_pilot_store`` ``slot_release`` held at 0 in ``process_base``, lane 0
     - caught at slot 1's word 0 (54 errors), since slot 1 reads stores 0, 1 and 2
   * - 106 (control)
     - ``eq_trk_engine`` ``op == OP_CTL`` inverted in ``count_changed``
     - caught at slot 1's word 0 (200 errors)
   * - 27
     - ``eq_lane`` ``pil_credit`` not blocked in reset, lane 2
     - passes, no input reaches it
   * - 30
     - ``eq_top_status`` lane 1's slot-done count not cleared by reset
     - passes, no short run reaches it
   * - 92 (control)
     - ``eq_final_stage`` start without ``!issuing``, lane 2
     - passes, no input reaches it
   * - 97 (control)
     - ``eq_pilot_store`` clock gate of input buffer entry 3 always open, lane 0
     - passes, needs two whole slots with a third behind them

Mutant 106 removes the one-cycle hold after a solver instruction that changes
the symbol count. The count clear before a slot's coefficient sets is not
followed by a jump, so the first product of the set for symbol 0 issues in
the next cycle and reads the lag table of the previous count. After a reset
that count is 0 and nothing changes, but after slot 0 it is 14.

Mutant 27 makes ``pil_credit`` follow a word that the pilot store takes in
the first cycle of the lane's reset, since the input buffer is cleared only
at the following edge and no word enters it during reset. The lane's reset
follows the top level's by two cycles at both edges, so the extra pulse
reaches the intake while its credit counters are held in reset, which lasts
at least 16 cycles. No output changes.

Mutant 92 is equivalent. ``issuing`` rises only together with ``word_busy``
and falls when the beat's sixteenth product is granted, while ``word_busy``
falls only when the result word leaves, after the element-3 result of the
last product. Both are cleared by reset, so ``issuing`` implies ``word_busy``
and ``!issuing`` adds nothing to ``start``.

Mutant 30 keeps lane 1's count across a core reset. The counts are nonzero
only between the first and the last lane's ``sts_slot_done`` of a slot, and
lane 0, which holds resource block 216 and takes the last data requests,
signals last (in the workload run lanes 1, 2, 3 and 0 signal at cycles
237,749, 237,770, 237,791 and 238,172). A count left in lane 1 therefore does
not move the tracker's ``sts_slot_done``, unless it wraps. That needs three
core resets, each in that window of about 400 cycles at the end of a slot,
and then a fourth slot. From the all-ones start the counts have begun to
drain when the reset arrives, so lane 1's count is left below 3 and stays at
that value without effect.

Mutant 97 lets every word written to lane 0's input buffer overwrite entry 3
as well. Lane 0 takes 495 words a slot and 165 in DMRS index 0, so the first
DMRS index 1 word of slot ``k`` lands in entry ``(3k + 1) mod 4``. Only there
does a word wait for its store. After a wait the four held words leave in
four consecutive cycles and the next word arrives five cycles after the first
leaves, so a held word is overwritten only when it lies in entry 3 itself,
which is the case in slot 2 and every fourth slot after it. It is then
replaced by the next word, loses its new-symbol flag and leaves at once, so
slot 2's DMRS index 1 is written to the busy store 3 at addresses that
continue from DMRS index 0. Store 3 holds slot 1's DMRS index 0, and once
lanes 1 to 3 have released slot 1 the intake runs on, so lane 0's last groups
of slot 1's symbol 13 read overwritten pilots. A scratch run with three slots
offered at once fails on that mutant at cycle 475,613, at result 18,224 of
slot 1 (symbol 13, group 649), and 102 of slot 2's first 400 words differ
from the unmutated netlist. Such a run takes about 476,000 cycles, nearly
twice the workload run, so no short run reaches it.

``signoff run signoff/birjand_eq.toml --only design,bench,mutants -j 3``
passes with the new bench (design 14 of 14, bench 16 of 16,
``rtl_simulation_s`` 17.5 s, mutants in 1,057 s). The draw catches 28 of 30
and 18 of 20, 103 and 106 in the workload run, and leaves 27, 30, 92 and 97.
With one bit of slot 1's word 150 changed in a copy of ``expect_slot1.hex``
(``+cases=``), the workload run ends with ``BENCH FAIL`` on that word.

Lane draw of the sign-off run at 4bf81ed (session of 12-27)
-----------------------------------------------------------

The whole sign-off run of the lane (``signoff_eq_lane_close``) passed its
draw with five survivors. Each was made by hand in a scratch copy of the
RTL and run through the lane bench's five runs as the draw runs them; each
passed 5 of 5 there.

- ``eq_ue_writeback.sv:97``, the constant of ``acc_re < 0`` with bit 0
  inverted. Yosys holds the 0 as a one-bit signed constant, so the mutant
  reads ``acc_re < -1`` (not ``acc_re < 1`` as listed before), and an
  ``alpha1`` of exactly -1 sends 0xffffffff to the reciprocal instead of 0
  (a SAT check of the module gives ``acc_re`` = -1 as the counterexample).
  The range run now carries a fifth slot's inverses, one of them nearly
  singular along group 39's layer-0 channel so that its ``alpha1`` is -1
  (``tests/cases/generate_lane.py``), and fails on the mutant at words 18
  and 19. ``signoff --only mutants`` then caught 27 of 30 in the default
  draw (26 before) and 19 of 20 in control logic, 392 s; the five runs took
  1.85 s against 1.73 s, branch coverage 356 of 357 (355 before).
- ``eq_ue_writeback.sv:41``, bit 0 of a length constant: only ``length >
  15`` is read, and 14 and 15 both give a shift of 0; a SAT miter shows the
  module's outputs equal (the same miter fails with bit 15's 16 turned to
  17).
- ``eq_reciprocal.sv:99``, bit 1 of ``square_2 * normal_2[15:8]``: the
  stored normal always has bit 15 set, and a simulation over all 32,768
  normalized values and 265,000 others gives no difference (bit 9 gives 38).
- ``eq_lane_datapath.sv:129``, ``result_valid`` stuck at 1: only a lane
  reset of five cycles or fewer leaves a stale tag (a scratch sweep failed 3
  of 150 seeds at 4 cycles and 3 of 300 at 5, none of 300 at 6); the
  interface's shortest reset is 16 cycles, so no test was added.
- ``eq_update_engine.sv:44``, the setup register without its reset: setup
  only loads the exponents, which every launch loads again before use (400
  seeds of the reset run at 16 and 4 cycles pass).

Builder checks and the budget count (560a011, 1433300)
------------------------------------------------------

With the builder at 111 cycles a block (``signoff --only mutants`` on
48ef645's RTL) the top level's draw left two survivors in the covariance
builder, besides lane 2's credit pulse in reset, lane 2's final-stage start
without ``!issuing``, the slot-done count without reset and lane 0's input
buffer gate. The bench of 560a011 adds a test for each of the two, and
``signoff --only mutants`` on the present RTL with it catches 28 of 30 and
18 of 20, leaving only the four older survivors (``rtl_simulation_s``
19.36 s, 17.5 s before). ``signoff --only design,bench`` passes 16 of 16.

.. list-table::
   :header-rows: 1

   * - number
     - place and change
     - caught by
   * - 6
     - operand b's read of V's lower part, one bit stuck
     - the doppler run with ``+aligned=1``
   * - 95 (control)
     - operand b's scoreboard index loaded on the inverted enable
     - the workload run's pace of DMRS index 2, by one cycle in slot 1

The doppler run with ``+aligned=1`` ends with a core reset and one slot of
slot 0's estimates whose three residuals in each block share one
interferer, at ``REGULARIZATION`` 64 (``tests/cases/generate_aligned.py``),
and compares all 1,302 words of its symbol 0 with the model in about 41,000
cycles. With bit 4 of operand b's read of V's lower part stuck at 0 in a
scratch copy of the RTL the run fails with 48 errors (blocks 0, 1, 22, 29 and 44 among the first 30),
while all twelve runs of the earlier bench pass on the copy.

The workload run fails when a block of DMRS index 2, from block 6 on, is
taken more than 110 cycles after the block before it, in slot 0 and in
slot 1. A scratch copy with the index loaded on the inverted enable (RTL
assertions off, an index of 63 read as not pending) takes block 7 of slot 1
at 111 cycles and fails, and the earlier bench passes all twelve runs on it.
No result word changes, because a body never waits on operand b. The
builder's reciprocal request leaves five cycles after its issue and the
engine's six cycles after its own, and the builder cannot issue in the cycle
after an engine issue, so the two requests never meet and ``r0`` always
returns in time. The check has no
margin, since the RTL reads exactly 110 in both slots, so a change of the
builder's pace needs its limit of 110 and its first block of 6 set again.

The budget count of 1433300 starts at the first offer of the slot's first
pilot word, 2,603 cycles before its last word is due. A scratch copy of the
RTL whose intake holds ``pilot_ready`` low for 3,000 cycles after that word
(DMRS index 0 taken in 3,651 cycles) passed the earlier count, which
started at DMRS index 2, at 23,237 cycles. With the new count it fails at
26,249 cycles over the limit of 26,000 (``first_result_cycles``).
