# Birjand-EQ

Birjand-EQ is the high-Doppler 4x2 MIMO-IRC equalizer of an NR handset modem.
It equalizes one 80 MHz carrier at 30 kHz spacing (217 resource blocks, 651
groups of four subcarriers) for four receive antennas and two layers, on
trains at up to 500 km/h. It tracks the two opposite Doppler paths of a
two-sided track deployment, interpolates each group's channel with 3-tap
Wiener filters, corrects each resource block's interference-covariance
inverse by one rank-one step per layer and applies the 2x4 MMSE-IRC filter.
It is built in ASAP7 at 983.04 MHz as a top level (`birjand_eq`) over four
copies of the lane partition (`eq_lane`) and one tracker partition
(`eq_tracker`), with 25 SRAMs.

![birjand_eq at global route on its committed packing of 457 x 427 um: four lanes in a 2 x 2 array above a south band that holds the keep-out, the top level's logic and the tracker](runs/pictures/birjand_eq_grt5.png)

*`birjand_eq` after its clock stage and global route on its committed
packing, 457.056 x 427.140 um (run `present_rtl_rebuild`, commit dd010b2,
partitions as their clock-stage views of that run: the tracker of
2c454ec's RTL, 226.368 x 116.640 um, and the lane of aa017ec read through
its routing view), east of the hatched keep-out; 583 gcells of overflow
and +23.1 ps setup and -25.1 ps hold against the global routes. The last
routed top level (`birjand_eq_route5`, 1b55769) had the first pass's
outline of 456 x 476 um (`runs/pictures/birjand_eq_route5.png`).*

The specification is in `doc/` (reStructuredText): `doc/plan.rst` is the
plan with its floorplan and clocking, `doc/interface.rst` gives every port
and register, `doc/integration.rst` is what a chip integrator needs, and
each unit has its chapter. `runs/` holds a record of each run that decided
something, `runs/runs.csv` the table of runs and `runs/history.md` the
status of the first full pass.

## Status

The design is not signed off. After the first full pass (every level routed
to GDS with a whole sign-off run, `runs/history.md`) the locked limits
changed (die at most 200,000 um2, IR split 2.7% top and 0.3% per partition,
tracker ceiling 56,000 cells), and the second pass has changed the RTL, the
outline, the clock trees and the flow. The tracker of the pipelined RTL was
signed off (SIGNOFF PASS, `signoff_eq_tracker_route2`, 276e0f6), but its RTL
has changed since: the covariance builder is now Gram-Schmidt in the
Woodbury form, within 0.50 LSB of a floating-point inverse in every unit
bench run, and takes 111 cycles a block (166 before), so the first result
comes 23,249 cycles after the last pilot word is due, within 26,000
(workload run, db10192); the tracker reads 77,855 logic cells against its
ceiling of 84,000 (`signoff --only size`, `builder_throughput`, 2c454ec).
On this RTL it was detail-routed with no violation and had its first ECO
(`builder_throughput`, 2c454ec); the build was then rebuilt from the
committed files, every stage repeating its figures at the same thread
count, its detailed routing again clean after the same 14 iterations
(4 h 01 min at eight threads, peak 33.9 GB; `present_rtl_rebuild`,
picture `runs/pictures/eq_tracker_route4.png`). Its
first ECO and its routed repair, which now routes in rounds past a pin
without an access point (a98420e), had not finished on this build when
this status was written: the ECO repeated its figures, the repair's first
round stopped on the same pin as before, and its second round, with that
pin's net routed too, went past it and was stopped, still routing, at the end of the session. It has no final database or sign-off run. The
lane is signed off: with its memories off the via-only track, its scan
chains ordered along the clock tree, its rework routing the clock nets with
the signal nets and a swap stage on the rework's extraction, its whole
sign-off run ends SIGNOFF PASS (`signoff_eq_lane_close`, ac9d62d's database,
run at 4bf81ed; picture `runs/pictures/eq_lane_close.png`); the present
build holds the lane to its global route only. The top level is not
routed. Its global route had read a lane's M6 at about half its capacity,
because the router takes half of a layer away over a partition's own
obstruction of the layer below; the top level reads the lane through a
view without its M5 obstruction and blocks M5 over each lane itself
(`top_hub`, 988e37f). Its global-route stage now routes the repaired
database in a session of its own, since a second route in the session of
the first overflowed five times as much (918f57f), and the merge's
captured valids and pop registers stand with its order registers, whose
pop path crossed the band twice (dd010b2). On the packing of 63d7743 with
the clock tree on the clock-stage views it reads +23.1 ps setup and
-25.1 ps hold against its final global routes (-169.9 / -79.1 ps before
the move), +18.6 / +0.9 ps on placement estimates, and overflows in 583
gcells (340 before the move), at the tracker's north-east corner where
the broadcast's buses turn (`present_rtl_rebuild`, dd010b2, picture
`runs/pictures/birjand_eq_grt5.png`). The top level's
sign-off figures below are still the first pass's.

Last finished layout of each level, each built from the RTL of its own
commit: the lane ac9d62d (signed off; the lane's RTL has not changed
since), the tracker 276e0f6 (signed off, on the RTL before b09fe34 and
every tracker change after it), and the top level 1b55769
(`birjand_eq_route5`, the first pass's RTL, before those changes, the
register port's mend of b826aa5 and the merge's select register of
db10192).

RTL changes after the freeze at d10e441, each with its reason: the
covariance builder has a datapath of its own and takes DMRS index 2 at
119.2 cycles a block instead of 299.2 (review T1), the correlator takes one
word a cycle (review T2), the embedded checks arm after five reset cycles
in a row (random starts failed on a false reset pulse), and the CMAC
selects its preload a stage earlier (the routed lane's -22.0 ps at the CMAC
output register), and the tracker's correlator products, builder
accumulator and builder staging take an added register stage or a shorter
path, bit-exact and without a change of any cycle figure (a6e0e2d). The slot time, now counted from the cycle in which the
slot's last pilot word is due at full rate, meets its limit. Since then the solver keeps the adjugate at
2**(20 - E) with E = floor(log2 q), so every `WIENER_NOISE` value solves
within the solver's accuracy (b09fe34); the covariance builder forms B by
Gram-Schmidt in the Woodbury form with 32-bit mantissas, so residual parts
up to the 16-bit range and residuals that share one direction stay within
its accuracy (2482e5e to 687b442), and the tracker's area steps keep it
within its ceiling (3429c00); and the core-register access and the pin
registers of `pilot_ready` and `data_req_valid` take a `clk` copy of the
core-up flag, so a read performed as `rst_n` falls returns one cycle's count
(b826aa5); the builder reads a 32-bit operand in one slot and runs the
outputs of a block interleaved with the pivots of the next in two register
banks, 111 cycles a block instead of 166, so the first result is within the
plan's 26,000 cycles again (f6b44dd to 48ef645); and area steps in the
engine, correlator and input buffer, every result and cycle count
unchanged, make room for it (b796b0a to e7e01b1); and the result merge
registers the selected word once more on its way across the die to the
demapper pins, so a result reaches `dmp_data` 3 cycles after its lane shows
it instead of 2, within the 4 of the plan (db10192). These changes reach the tracker and the top level, whose routed
databases and sign-off figures below are of the RTL before them; the lane's
RTL is unchanged.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| cycles per group-symbol, busiest lane | 104 | 91 | workload run, 4db363c |
| slot time from the last pilot word due at full rate (goal) | 245,760 | 233,391 with the merge's select register, checked by the workload run, the last word due 2,603 cycles after the first offer of the slot's first word (233,390 before the select register; 233,379 when due 1,301 cycles after DMRS index 2's first offer; 245,186 with the Gram-Schmidt builder at 166 cycles a block, 235,607 before it, 275,301 before T1's fix) | workload run, db10192 (1433300, 2c454ec, 300c318, b09fe34 before) |
| slot time, full-slot run | 245,760 | 233,391 / 233,357, first results 23,249 / 23,215 of 26,000, slot 1 offered once slot 0's last result word is out (233,390 / 233,356 and 23,248 / 23,214 before the select register; 233,379 / 233,357 and 23,237 / 23,215 with the earlier count; 245,186 / 245,161 at 166 cycles a block, 235,631 / 235,618 before the Gram-Schmidt builder) | `scripts/run_slot.sh`, b55e289 (1433300, 2c454ec, 300c318, b09fe34 before) |
| first result after the last pilot word due (plan's restated budget, 29ed7ef) | 26,000 | 23,249, checked by the workload run, 111 cycles a block (23,248 before the select register; 23,237 with the earlier count; 35,044 at 166 cycles a block, 25,488 before the Gram-Schmidt builder) | workload run, db10192 (1433300, 2c454ec, 300c318, b09fe34 before) |
| symbol change gap | 20 | 0 | workload run, 4db363c |
| merge latency without contention | 4 cycles | 3 with the select register (2 before) | merge unit bench, db10192 (4ffaaba before) |
| Wiener sets against a floating-point solve at `WIENER_NOISE` 31,000 / 40,000 / 65,535 | solver's accuracy | -78.3 / -77.5 / -75.5 dB (-40.1 / -12.2 / -0.8 dB before the solver's scale) | tracker unit bench (`tracker_accuracy`), b09fe34 |
| covariance words against a floating-point inverse, worst | 1.75 LSB (Tracker chapter) | 0.50 in all 10 unit-bench runs; model self-test 0.81 over 16 sets, aligned and two-interferer residuals among them (4.59 and about 38,000 before the Gram-Schmidt builder) | tracker unit bench and model (`builder_precision`), 687b442 (6725fda before) |
| register stages, broadcast / merge | 4 | 3 / 4 on the synthesized netlists with the select register (3 / 3 on the final netlists of `birjand_eq_route5`) | `make stage-count`, b55e289 (73cf592 before) |
| die area | 200,000 um2 | 217,275 routed; 195,227 placed on the packing for the tracker of 2c454ec's RTL (194,487 for 6725fda's, 194,240 on the packing of bc1f65f; open until routed) | `birjand_eq_route5`, 1b55769; `second_pass_top`, 63d7743 (`second_pass_partitions`, 64ab820 and bc1f65f before) |
| top level setup / hold at placement, committed packing | 0 ps | +23.1 / +11.1 ps, ideal clocks, partitions' clock-stage views (estimates; +23.0 / +10.4 ps at 63d7743); +15.0 / +10.7 ps on the packing of 64ab820 | `present_rtl_rebuild`, b55e289 (`second_pass_top`, 63d7743; `second_pass_partitions`, 64ab820 before) |
| setup / hold, flat, routed, extracted | 0 ps | -87.4 ps (top level's merge) / -25.0 ps at FF (lane scan paths) | `make flat-timing`, `birjand_eq_route5`, 1b55769 |
| partition budgets in the flat design | every port bit | 1,770 bits outside (open) | `make budgets`, `birjand_eq_route5`, 73cf592 |
| clock insertion, flat, SS | 595 ps | 667.1 ps (open) | `make clock-report`, `birjand_eq_route5`, 1b55769 |
| clock skew, flat, SS / FF | 100 ps | 204.4 / 151.7 ps (open) | `make clock-report`, `birjand_eq_route5`, 1b55769 |
| lane leaf spread, flops and memories, SS / FF | 50 / 35 ps (budget) | 49.9 / 35.5 ps after balancing, 82.1 / 59.1 ps after repair, clock-stage estimates (99.3 / 58.2 at 7e0f562) | `second_pass_partitions`, a308022 |
| lane setup / hold against the global routes after repair | 0 ps | +28.6 / +5.0 ps with the scan chains along the tree, 83 hold buffers at global route, 58,878 cells (-19.5 / +4.9 ps, 608 and 63,553 without; -56.1 / -18.2 at a308022) | `second_pass_partitions`, aa017ec |
| lane setup / hold, routed, extracted, sign-off (second pass) | 0 ps | setup +19.1 ps (SS), hold +3.3 ps (FF), met in both modes at every corner (hold -32.4 ps at aa017ec, one flop clocked 180 ps late) | `signoff_eq_lane_close`, ac9d62d's database, run at 4bf81ed (`signoff_eq_lane_track_grid`, aa017ec, before) |
| tracker setup / hold at the clock stage | 0 ps | -8.6 / +5.0 ps with the builder at 111 cycles a block, 1,507 hold buffers (+4.9 / +4.7 ps on the pipelined RTL, -53.8 / +4.1 before it) | `builder_throughput`, 2c454ec (`second_pass_partitions`, a6e0e2d and 8122abb, c11af44 before) |
| tracker setup / hold against the global routes after repair | 0 ps | -33.7 / -3.1 ps, no overflow, +5.2 / +5.0 ps on placement estimates, with the builder at 111 cycles a block (-424.9 / -115.6 at 3429c00; -32.8 / -0.0 ps on the pipelined RTL) | `builder_throughput`, 2c454ec (`builder_precision`, 3429c00; `second_pass_partitions`, 90db13b before) |
| tracker setup / hold, routed, extracted, sign-off | 0 ps | +7.2 ps setup (func, SS) / +0.03 ps hold (FF), met in both modes at SS, TT and FF after 39 threshold swaps; detailed routing clean in 2 h 25 min at 8 threads; tracker skew 49.1 ps, clock slew 28.7 ps | `signoff_eq_tracker_route2`, 276e0f6 |
| tracker's pipelined paths, synthesized netlist, ideal clocks | 0 ps | +145.2 to +232.2 ps (+7.2 to +90.4 before), not yet placed | `tracker_pipeline`, a6e0e2d |
| top level insertion at its clock stage, SS (partitions' clock-stage views) | 595 ps | 625.5 ps, flat skew 142.4 / 113.9 ps at SS / FF, hold met with 2,565 buffers (about 695 ps, hold -167.3 ps at FF and 4,043 buffers at the limit at c11af44); global routing still overflows 7,288 times, 4,060 of them at x 350 to 400 um, y 100 to 150 um (probe, not repaired) | `second_pass_partitions`, e77a1a5 |
| static IR drop, top level's own | 2.7% | 3.52% / 3.53% routed; 0.40% at the top's cells on the new grid, an OpenROAD estimate | `signoff_birjand_eq`, 1b55769; `birjand_eq_outline`, e09ca1c |
| static IR drop, flat sum | 3% | 3.74% / 3.75% (open) | `make ir-sum`, 1b55769 |
| static IR drop inside a partition | 0.3% | tracker 0.19% (pipelined RTL, routed); lane 0.187% VDD / 0.196% VSS after the repair stage moved clock buffers off a memory's side (0.479% VSS before) | `signoff_eq_tracker_route2`, 276e0f6; `signoff_eq_lane_fix_full`, 9a01d5b |
| hold buffers, share of cell area, flat | 10% | 5.37% | `make shares`, 1b55769 |
| SLVT cells, flat | 35% | 15.59% | `make shares`, 1b55769 |
| tracker logic cells, sign-off's size check | 84,000 | 77,855 with the builder at 111 cycles a block and the area steps outside it (73,207 with the area steps alone, 80,545 at 3429c00, 87,167 before the builder's area steps) | `signoff --only size`, 2c454ec (7d1df08, 3429c00, 300c318 before) |
| coverage, lines / branches, top level | 90% / 90% | 96.9% / 92.9% | `signoff --only coverage` in CI, 6725fda |
| mutants, all modules / control, top level | 26 of 30 / 14 of 20 | 28 / 18 with the workload's second slot (28 / 16 in CI at 6725fda) | `signoff --only mutants`, bench of 200b644 |
| mutants, all modules / control, lane on its own bench | 26 of 30 / 14 of 20 | 26 / 19, no extra bench (again 26 / 19 in the whole run of 9a01d5b) | `signoff_lane_bench`, fde2257; `signoff_eq_lane_fix_full`, 9a01d5b |
| whole sign-off run, top level | SIGNOFF PASS | OPEN, 22 checks pass; open drc, levels, slack, clocks, electrical, ir, gatesim | `signoff_birjand_eq`, 1b55769 |
| whole sign-off run, lane / tracker | SIGNOFF PASS | lane: SIGNOFF PASS, 27 checks pass, routing and drc among them, five mutant survivors listed / tracker: SIGNOFF PASS on the flow and RTL of 276e0f6, not yet routed on the present RTL | `signoff_eq_lane_close`, run at 4bf81ed on ac9d62d's database; `signoff_eq_tracker_route2`, 276e0f6 |

### Closed

- Specification, interface and integration notes (`doc/`, integration notes and interface gaps at 60f158d), design review with findings R1 to R11, S1 to S3 and T1 to T9.
- Bit-accurate model (`model/`, arithmetic last changed at 6725fda), vector generator and committed cases (`tests/cases/`).
- RTL of all three levels; covariance builder on a datapath of its own (T1, `runs/tracker_builder.rst`, b7b6290), correlator at full rate (T2, 03d8530), checks armed after five reset cycles (random starts 360 of 360 at 24d425b, `runs/birjand_eq_gatesim.rst`, and the three new reset runs 36 of 36 at 1ffe291); bench 16 of 16 at the top level (`signoff --only design,bench`, 1ffe291) and on the builder's datapath 13 of 13 top level, 9 of 9 tracker (b7b6290).
- Bench at every level, with the slot time counted from the last pilot word due at full rate, reset runs from a random start (each reset alone, both together, in each cycle of a transfer between clocks) and a unit bench of the merge (`runs/bench_slot_time.rst`, 1c293bb).
- A bench of the lane at its own pins (`tb/eq_lane_tb.sv`), checked word for word against the lane model, in place of the top-level bench and the lane's extra bench (`runs/bench_mutants.rst`, `signoff_lane_bench`, fde2257).
- Review T3 closed by a restated slot budget in the plan: 26,000 cycles from the last pilot word due to the first result and 94 a group-symbol, 243,306 of 245,760 cycles (29ed7ef).
- Tracker paths that the flow could not close are pipelined in the RTL (correlator products, builder accumulator and staging), bit-exact in every bench, unit and full-slot run (`tracker_pipeline`, a6e0e2d).
- Project checks, each seen failing on a bad input: scan shift through every chain, the four-state run (passes at bc1f65f in CI), flat timing, the flat clock report, shares, IR sum (first pass, `runs/history.md`), partition budgets (`make budgets`) and register stage count (`make stage-count`) (`runs/budgets_route5.txt`, `runs/stage_count_route5.txt`, 73cf592), and the hand-off views (`make handoff`, every view read back by its tool, run on the first pass's final databases at 60f158d).
- Flow stages to GDS at every level; the first pass routed every level to GDS and ran a whole sign-off in both modes (`runs/history.md`, 1b55769).
- Outline within 200,000 um2 with the tracker at aspect 0.51, band regions sized from the data flow, top rows on M5 pairs every 2.7 um (`birjand_eq_outline`, e09ca1c, placed at 190,424 um2); the committed packing for the present tracker, 194,240 um2, placed (`second_pass_partitions`, bc1f65f).
- Tracker of the pipelined RTL routed with no violation and signed off: SIGNOFF PASS in both modes, the RTL comparison among its checks (`signoff_eq_tracker_route2`, `second_pass_partitions`, 276e0f6).
- Lane of the second pass routed with no violation and no antenna violation in 1 h 10 min at 8 threads, after hold repair at global route took the reconvergence credit (e4929ab) and the memories' clock links took paths that cross no macro (`second_pass_partitions`, a308022; picture `runs/pictures/eq_lane_route4.png`).
- Lane's routed repair stage ends with no router or antenna violation, every net routed again from the global routes after its changes (1 h 07 min at 8 threads), and the lane's IR drop is within its 0.3% share (0.187% / 0.196%) with the clock buffers moved off a memory's side (`second_pass_partitions`, `signoff_eq_lane_fix_full`, 9a01d5b; picture `runs/pictures/eq_lane_fix_full.png`).
- Clock budget written; partitions balance their own leaves, memory leads are bounded at both corners and a miss fails the stage, partitions are no longer padded to a common target (`clock_budget`, 963ea74; SS lead aim 20 ps at c0fc99a). The lane's seven late leaves came from pads ahead of a buffer that also drove buffers; such flops now get a leaf of their own, and the tracker's setup repair after the tree ends in minutes (`second_pass_partitions`, c11af44). The top level's trunk, branch and pad nets are clock nets on M6 and M7 (as signal nets they took the signal resistance and any layer), and the merge's registers beside the lower lanes join the band's trees (`second_pass_partitions`, e77a1a5).
- Lane routing at the memories: every memory's pin side now clears the via-only M1/M3 track (a9ed508), where every rework round had left an M2 spacing at a pilot memory's side; the lane of aa017ec routed, repaired and reworked with no router violation in any round (`second_pass_partitions`). The clock stage orders each scan chain along the built tree, which took the tracker's clock-stage hold buffers from 7,269 to 989 and the lane's at global route from 608 to 83 (aa017ec).
- Covariance builder by Gram-Schmidt in the Woodbury form (B = I/d less three rank-one corrections by the orthogonalized residuals, 32-bit mantissas): every covariance word of the unit bench within 0.50 LSB of a floating-point inverse in all 10 runs, the model's self-test within 0.81 LSB over 16 sets of aligned, two-interferer, full-scale and independent residuals, top-level bench 16 of 16 (`builder_precision`, 2482e5e to 687b442). Its growth from 16,273 to 21,800 cells took the tracker over its ceiling (87,167 logic cells); one-hot operand selects in the builder, a narrower Booth multiplier, port registers that hold the complement and 19 clock gates in place of write enables bring it to 80,545 of 84,000, every result bit-exact (unit bench figures unchanged, top-level bench 16 of 16 at b2784f0). A seed-only reciprocal that saved 1,000 more cells missed setup by 46.3 ps at the clock stage and was taken back.
- Lane signed off: SIGNOFF PASS with 27 checks passed, routing and drc among them, setup +19.1 ps at SS and hold +3.3 ps at FF in both modes (`signoff_eq_lane_close`, run at 4bf81ed on ac9d62d's database, figures recorded in `runs/signoff.csv`). The rework now routes every net with the clock nets (eb9ea8e), since the router checks no corner, end-of-line or side spacing against nets held as special wires, which had left 246 routing and 43 drc markers; a clock pin over the slew limit moves to the nearest buffer at the same depth (ac9d62d), which took the lone pilot-store flop's clock from 449.7 ps of slew at SS onto a leaf 3.4 um away; and a swap stage on the rework's extraction (1d72fba) ends the flow (`second_pass_partitions`). Its detailed route, first ECO and routed repair were kept from aa017ec (`lane_flow_change`). Of the five mutants that survived its draw, the write-back compare (`acc_re < 0` read as `acc_re < -1`) is caught by the range run's fifth-slot inverses (27 of 30, 19 of 20, 30f6d27), and the other four are argued to change no output the interface allows (`runs/bench_mutants.rst`, `lane_mutant_survivors`); with that bench the lane's whole sign-off run on the same database ends SIGNOFF PASS again, 27 checks, setup +19.1 ps and hold +3.3 ps (`runs/signoff_eq_lane_bench.txt`, run at 8d63834 on ac9d62d's database, figures recorded).
- Covariance builder throughput: operand a at 32 bits in one slot (the 33 x 25 multiplier and the lower parts' Booth rows), and the ten outputs of a block run interleaved with the pivots and projections of the next, in two banks of the registers that both read; 111 cycles a block instead of 166, so the first result comes 23,248 cycles after the last pilot word is due (limit 26,000) and the slot 233,390 (limit 245,760) in the workload run with the count of 1433300, both checked by the workload and full-slot runs, which fail on the RTL before it (35,044); the model's self-test runs 3,200 blocks in bodies against the blocks run alone, no value differing, and stays within 0.81 LSB; unit bench UNIT PASS, top-level bench 16 of 16 (`builder_throughput`, f6b44dd to 48ef645, merged at 2c454ec; `scripts/run_slot.sh` for the full-slot figures). The builder's two survivors of the top-level draw are killed by the workload run's pace check of DMRS index 2 (at most 110 cycles a block from block 6) and the doppler run's aligned-residual slot at `REGULARIZATION` 64 (28 of 30 and 18 of 20, `runs/bench_mutants.rst`, 560a011). Area steps in the engine, correlator and input buffer (b796b0a to e7e01b1) take the tracker to 77,855 logic cells with it (`signoff --only size`, 2c454ec).
- Wiener solve for every `WIENER_NOISE` value (`tracker_accuracy`; adjugate at 2**(20 - E), b09fe34) and builder stores for residual parts to the 16-bit range (u with its own exponent, 6725fda), model, generated ROM and RTL bit-exact in every unit-bench run; the bench judges sets and covariance words against floating-point references (six runs at the registers' and residuals' extremes, each seen failing on the earlier arithmetic).
- A core-register read performed as `rst_n` falls: `acknowledge`, `core_rdata` and the pin registers take a `clk` copy of the core-up flag (`tracker_accuracy`, b826aa5); the register-access unit bench (`tb/unit/config/run.sh`) fails every seed on the earlier RTL and passes on this one, and the top-level bench passes 16 of 16.
- The top level's layout check reads the keep-out and the clock pin's place from the floorplan file (`tracker_accuracy`, b826aa5), with cases in `tests/cases/check_layout/` that the earlier check got wrong; on the top level placed on its new packing it passes (`second_pass_partitions`, cb22e2a).

### Open

- The tracker and the top level have not been laid out to a final database on the present RTL; their routed figures are of the RTL before b09fe34. The tracker of 2c454ec (226.368 x 116.640 um) reaches global route with no overflow, +5.2 / +5.0 ps on placement estimates after repair and -33.7 / -3.1 ps against its final routes (-424.9 / -115.6 at 3429c00), the builder's stage-2 combine and accumulator the last setup endpoints; its clock stage took 1,507 hold buffers (`builder_throughput`, 2c454ec). Its detailed routing at eight threads ends with no violation and no antenna violation after 14 iterations (4 h 13 min, peak 33.7 GB; `builder_throughput`, picture `runs/pictures/eq_tracker_route3.png`); its first ECO on its own extraction (60 threshold swaps) reads -6.71 ps setup at SS and -0.54 ps hold at FF in the functional mode and -8.06 ps hold at FF in shift mode on one endpoint; the routed repair stage stopped with RSZ-0074 until its setup repair went to sizing alone outside the lane, and then in its incremental routing with DRT-1231 (a pin without an access point on an untouched net, as on the lane before it went to full routing), so there is no repaired, reworked or final database and no sign-off run (`builder_throughput`). Read path by path, the -424.9 ps of 3429c00 against its routes was scan_en's flow bound and long correlator nets left on M1 to M3 by the stage's second global route, and the hold figure came from clock arrivals that the routes spread (`builder_precision`).
- Top level, routing view (`top_hub`, 988e37f): global route takes about half of M6 away over a partition's own M5 obstruction and nothing over one of the top level (one lane in an empty die: 432,056 against 843,024 track-gcells). With the lanes read through a view without that obstruction and an M5 obstruction of the top level over each lane, the first global route on the packing of 63d7743 overflows in 394 gcells with the clock tree (2,844 hold buffers at the clock stage, +10.0 / +3.7 ps there), most of it at the east end where the tracker's east-edge `bc_*` and `cov_*` pins feed lane 1's pins along the band, and reads -119.7 ps setup (the merge's `dmp_data` behind `order_lane`) and -36.2 ps hold against those routes; after repair the second overflows in 375 and reads -74.6 ps setup and -25.8 ps hold against its routes, +6.2 / +3.6 ps on placement estimates, 19,702 cells. Five probes of a hub for the buses in the channel between the lower lanes were not taken into the flow (patches under `runs/top_hub/`). Not detail-routed.
- Top level at global route (`present_rtl_rebuild`, 918f57f and dd010b2): with the merge's select register and the clock-stage views of the rebuilt partitions, the clock stage reads +9.8 / +4.8 ps with 2,142 hold buffers and the first global route 391 gcells and -69.3 / -48.9 ps against its routes. The second route, now in a session of its own after repair (323 hold buffers), overflows in 340 gcells, at x 350 to 450 um and y 120 to 140 um where the tracker's east-edge `bc_*` and `cov_*` pins and the broadcast's two stages (x 347 to 414 um) turn the buses west and north, and reads -169.9 ps setup at the merge's `lane_res_pop[2]` (the order register in the band selects the captured valid of lane 2 or 3 at y 278 um, and the pop register stood by lane 2's pins, so the path crossed the band twice) and -79.1 ps hold at the broadcast's first and second stages against those routes. With the valid and pop registers moved to the order register after global placement (dd010b2) it reads +23.1 ps setup and -25.1 ps hold (TNS -3,099.9 ps) against its final routes, and overflows in 583 gcells (545 at its first route), in the same corner; whether the move or the placement's other changes raised the overflow was not separated. Thirty congestion rounds on the same database took 57 minutes and left 232 gcells, with -411.7 ps setup on detoured nets, so more rounds are no way to zero overflow. The placer put the select registers at the east end beside the output registers, so the die crossing stays in the capture-to-select path (+99.0 ps there against the routes). The buses' turn would go with the tracker's `bc_*` and `cov_*` pins on its north edge under lane 1's pins (tracker x 165 to 226 um), in the next layout of the tracker. Not detail-routed.
- Top level, before the routing view: at its clock stage on the partitions' clock-stage views, insertion 625.5 ps against 595 and flat skew 142.4 / 113.9 ps at SS / FF against 100 (e77a1a5). Global routing overflows by 7,390 gcells in the 11.3 um channel over the tracker, which holds 1,543 repeaters of the band's buses, so 720 nets with every pin at or below the lanes' edge cross it against some 525 horizontal tracks; more rounds, M6 opened over the tracker, the tracker on M1 to M5 and a channel without rows each failed (`second_pass_top`, probes on 9a01d5b). Read by gcell, a row over a lane carries 0 to 3 horizontal tracks against 15 to 26 in the channel. Two further placements were not kept (`second_pass_top`, runs on 4ebaea4 with trial settings that were set back, recorded at 96e0eda): the signal estimate on M6 and M7 without the placer's kept buffers left about 1,450 of the buses' cells in the channel, and the broadcast's second stage split into an east copy and a west copy below lane 0 emptied the channel's middle, but the first stage's 460 two-pin nets to the west copy stayed in the channel: 17,398 gcells of overflow and -678.7 ps of setup at global route. Registers that receive a crossing bus must stand at or above the lanes' edge with their nets held on M6 and M7, or fewer bus bits must cross the tracker. On the packing of 64ab820 the first global route still overflows in 5,398 gcells, worst at the broadcast's launch east of the tracker, where every second-stage register drives the same pin of all four lanes; about 1,380 bus nets cross the band at x = 300 um against some 440 channel tracks (`second_pass_top`, a9ed508). Not routed.
- The top level of the second pass is not routed: die area, flat timing, flat clock insertion and skew, the top level's IR and its whole sign-off run carry first-pass figures (`birjand_eq_route5`, `signoff_birjand_eq`, 1b55769).
- Routed repair (`routed_repair`, 9b2e92a): the top level's stage repairs hold, slew and setup (on the route5 copy +12.9 ps setup and +6.7 / +5.0 ps hold before routing, with the 30 long nets that `repair_design` missed repaired one at a time) and routes the 395 changed nets against the other nets' wires in rounds. Round 1 left 39 shorts against held nets after 34 minutes, and round 2, which routes the 33 held nets in them as well, stopped in the router's set-up (DRT-0218), so the stage fails loudly and the final database has no ECO. The partitions' rework stage now runs each routing round in a session of its own (`second_pass_partitions`).
- `scan_en` is now timed in shift mode and misses its budget on the first pass's databases (lane -834 ps, tracker -1267 ps alone; `make budgets`, 73cf592); the partitions' flow bound is tightened to 1750 ps inside (9b0eff6), and on the lane's first global-route trial of this pass it was the worst setup path against the routes (-65.7 ps, after hold buffers went onto the pin; `second_pass_partitions`, 3731eaf).
- Clock: the lane's output registers are not yet late (T6, `clock_budget`, 963ea74); clock slew over 60 ps at TT on 2 of the repaired lane's 8,095 register clock pins, worst 142.2 ps (`signoff_eq_lane_fix_full`, 9a01d5b; 7 at a308022, 81 in the first pass).
- Partition budgets: 1,770 port bits outside on the first pass's databases (`make budgets`, 73cf592).
- Build time of a clean rebuild and sign-off of all three levels has not been measured in full. From an empty build folder at four threads: the lane to its clock stage and views in 15 minutes and its global route in 8 more; the tracker to its clock stage in 36 minutes and its global route in about 25 more (`present_rtl_rebuild`, c502ca7); the top level's floorplan to clock stage in 6 minutes and its global-route stage in 34 (`present_rtl_rebuild`, b55e289).
- Every item with its figure, the bench's own gaps among them, is in `signoff/pending`; there is no `tb/pending`, because sign-off reads one pending list and refuses a second.

## Test command

```
make ci
```

`make ci` (run by `.ci/run`) runs `signoff run --only lock,design,bench,coverage`
at every level (with the mutants at the top level), the four-state run, the
register-access and tracker unit benches (`tb/unit/config/run.sh`,
`tb/unit/eq_tracker/run.sh`, which lists no miss now), the layout check's cases, synthesizes every level, takes
`eq_lane` through global placement with the flow's checks, runs `signoff run
--early` on every level and holds the placed lane and the flow's settings to
the floorplan and scan targets (`scripts/check_layout.py`). It ends with a
line `N passed, N failed`. A clean clone with an empty HOME passed all 13
steps at 0f34d09 (23 minutes, beside the tracker's routed repair; 21
minutes at 918f57f); the commits after it change only documents and a row of `signoff/pending`, which `signoff run --only lock,design` reads without complaint at 089e936.

## Building

| command | result |
| --- | --- |
| `make eq_lane-place`, `make eq_tracker-place` | floorplan, power grid, scan and placement of a partition |
| `make eq_lane-gds`, `make eq_tracker-gds` | clock tree, routing, repair, fill, extraction and GDS |
| `make abstracts` | each partition's LEF and SS, TT and FF Liberty from its routed database |
| `make top-gds` | the top level from placement to GDS, with the partitions' GDS merged |
| `make signoff` | every level to GDS, `signoff run` at every level, and the project's own checks |
| `make handoff` | the hand-off views of every level in `build/handoff/`, each read back, with a manifest |
| `make flat-timing`, `make clock-report`, `make budgets`, `make stage-count` | flat checks on the final databases |
| `scripts/run_slot.sh` | a full-slot RTL run measuring the slot time |

`build/` may be a link to a folder elsewhere; every result in it is rebuilt
from the committed files.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is
the project's sign-off, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`,
ASAP7 platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout and Python 3 with NumPy.
