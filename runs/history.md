# Birjand-EQ, history of the first full pass

The README's status, figures, closed and open items as they stood at the end of the first full pass (commit 9d47f1c). Later figures are in the README and in the run records beside this file.

## Status at commit 9d47f1c

The design is not signed off. This is the first full pass through the flow:
the RTL is frozen (below). Every level now has a routed database, GDS and a
whole sign-off run in both modes. The tracker's run ends OPEN with 25 checks
passed (`runs/signoff_eq_tracker.txt`, 7a32dbf), the lane's passes 20
checks, LVS and DRC among them, and leaves slack, clock slew and pin slew
open (`runs/signoff_eq_lane.txt`, fb082fe). The top level is now
floorplanned, clocked and routed on the partitions' routed views, since the
early views had put the partitions' insertion 58 to 113 ps late and the top
level's tree then clocked its merge and broadcast registers too late (hold
-45.4 ps on the routed database of `birjand_eq_route4`, 97f05db, probed at
3ffa254). On the routed views (run `birjand_eq_route5`, 3ffa254) its
global route reads -3.0 ps of hold with no overflow, and detailed routing
ends with no violation after five passes (1 h 17 min at 8 threads). The
hold ECO of that run needs 136 buffers (703 at its cap did not close the
earlier layout), but its routing took about 25 minutes a pass and was
stopped, so the final database (1b55769, `FINAL_INPUT=8_route`) comes from
the routed one without it. The top level's whole sign-off run on it
(`runs/signoff_birjand_eq.txt`, 1b55769) ends SIGNOFF OPEN with 22 checks
passed, LVS, routing, macros, grid, structure, crossings, equivalence, RTL
comparison, mutants, bench and coverage among them. It leaves DRC (one
rule, M5.W.3, four times where the tree's last branches end on lanes 0 and
2's clock pins), levels (neither partition has passed), slack (-87.4 ps
setup inside the merge, -7.75 ps hold on scan paths), clock slew, pin
slew, IR drop (3.52% against 2.5%) and gatesim open. This pass ended at
16:47, about half an hour past the session's six-hour mark.
`signoff/pending` lists every open item with its figure;
`doc/design_review.rst` holds the review of the tracker's shared engine and
of the clock trees as built (T1 to T9).

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| cycles per group-symbol, busiest lane | 104 | 91 | `fn_top_3` workload, 1a325a9 |
| slot time, locked goal formula | 245,760 | 211,688 | `fn_top_3` workload, 1a325a9 |
| slot time, whole slot in the workload run | 245,760 | 211,711 | workload run, 1ff7668 |
| slot time with DMRS index 2 offered at full rate (review T1) | 245,760 | about 275,300 (open) | reasoning from the builder's pacing, 1ff7668 |
| last pilot to first result (plan budget) | 300 | 1,569 (open) | `fn_top_3` workload, 1a325a9 |
| symbol change gap | 20 | 0 | `fn_top_3` workload, 1a325a9 |
| coverage, lines / branches, top level | 90% / 90% | 95.9% / 91.5% | `signoff --only coverage`, 1ff7668 |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 27 / 16 | two draws at the top level, 1ff7668 |
| tracker setup / hold, routed, extracted, SS and FF, both modes | 0 ps | +0.76 ps / +0.65 ps after 15 threshold swaps (before: -46.7 ps, 9 endpoints / -0.016 ps) | `signoff --only slack,lvs` after the ECO stage, 9ea1ad8 (`runs/signoff_eq_tracker_eco.txt`) |
| lane setup, placement estimate after the tree / against global routes | 0 ps | -37.4 ps / -451.6 ps | `eq_lane_route`, 5ad4893 |
| lane setup / hold, routed, extracted (sign-off, both modes), first floorplan | 0 ps | -522 ps (539 endpoints) / -91.5 ps (327) | `eq_lane_route`, `signoff_eq_lane`, 5ad4893 |
| lane, second floorplan: setup / hold against the global routes after repair | 0 ps | -99.5 ps / +4.0 ps | `eq_lane_route2`, f175e3f (repeated at 2619b1d) |
| lane, second floorplan: detailed-routing violations | 0 | 7,134 after four iterations (stopped) | `eq_lane_route2`, 2619b1d |
| tracker, rebuilt: detailed routing / ECO | 0 violations / 0 ps | 0 violations in 2 h 39 min at 6 threads; 14 swaps, setup -47.88 to +0.15 ps at func SS, hold +0.01 ps at FF (the ECO stage's own checks, one mode and corner a session); sign-off's slack, LVS, routing, DRC and IR items pass | tracker rebuilt at 2619b1d, `signoff_eq_tracker_rebuild` |
| top level on early views: setup / hold against the global routes after repair | 0 ps | -42.0 ps / -16.7 ps | `birjand_eq_route3`, 2d64272 |
| lane, pins spread: setup / hold after the tree, placement estimate | 0 ps | -18.1 ps / +4.8 ps (6,985 hold buffers) | `eq_lane_route3`, 97f05db |
| lane, pins spread: setup / hold against the global routes after repair | 0 ps | -48.9 ps / -33.4 ps (hold repaired on placement estimates) | `eq_lane_route3`, 1a5f43a |
| lane, pins spread: detailed-routing violations | 0 | 0 after eight iterations (21,218 after the first), no antenna violation | `eq_lane_route3`, 1a5f43a |
| lane, pins spread: setup / hold, routed and extracted, SS and FF, both modes (the ECO stage's own checks) | 0 ps | -22.0 ps / -25.0 ps after 84 threshold swaps (before: -27.9 ps / -35.3 ps) | `eq_lane_route3`, 2b22278 |
| lane, whole sign-off run in both modes | SIGNOFF PASS | 20 checks pass (LVS, DRC, routing, IR, mutants among them); open: slack, clocks, electrical; five stale pending rows failed the run and are removed | `signoff_eq_lane`, fb082fe |
| top level, global route overflow, first routes / after repair | 0 | 0 / 0 (1,305 before) | `birjand_eq_route4` run C, 97f05db |
| top level on early views: setup / hold against the global routes after repair | 0 ps | -74.7 ps (the tracker's chain outputs) / -30.6 ps | `birjand_eq_route4` run C, 97f05db |
| top level on early views: detailed-routing violations | 0 | 0 after eight passes (5,909 after the first), no antenna violation | `birjand_eq_route4`, 97f05db |
| top level on the routed views: setup / hold against the global routes after repair, overflow | 0 ps, 0 | -82.8 ps (the tracker's chain outputs, an estimate) / -3.0 ps, 0 | `birjand_eq_route5`, 3ffa254 |
| top level on the routed views: detailed-routing violations | 0 | 0 after five passes (5,948 after the first), no antenna violation, 1 h 17 min at 8 threads | `birjand_eq_route5`, 3ffa254 |
| top level on the routed views: setup / hold, routed, own extraction, before / after the hold ECO's placement | 0 ps | -87.4 / -7.7 ps (27 endpoints), then +5.0 ps hold with 136 buffers before rerouting (not in the final database) | `birjand_eq_route5`, 3ffa254 |
| top level, whole sign-off run in both modes | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass, LVS, routing, macros, grid, structure, crossings, equivalence, RTL comparison, mutants, bench and coverage among them; open: drc (M5.W.3, 4 markers at lanes 0 and 2's clock pins), levels, slack, clocks, electrical, ir, gatesim | `signoff_birjand_eq`, 1b55769 |
| top level setup / hold at sign-off on the routed views, both modes, final database without the hold ECO | 0 ps | setup -87.4 ps at SS (54 endpoints in the merge) / hold -7.75 ps at SS (8), -6.3 ps at FF (23) | `signoff_birjand_eq`, 1b55769 |
| static IR drop per rail, top level with the partitions' views | 2.5% | 3.52% VDD / 3.53% VSS (4.95% / 5.00% on the earlier mesh) | `signoff_birjand_eq`, 1b55769 |
| tracker, whole sign-off run in both modes | SIGNOFF PASS | OPEN: 25 checks pass, mutants (25 of 30) and rtl open | `signoff_eq_tracker`, 7a32dbf |
| partitions' own mutant draws, all modules | 26 of 30 | lane 26 (20 before), tracker 26 (25 before) | `signoff --only mutants` on the bench of 8bb0f24 |
| tracker clock: flop arrivals at SS, routed | | 265 to 302 ps (37 ps spread) | `eq_tracker_route`, fb7bfeb |
| lane clock: flop arrivals at SS, placement estimate / routed | | 306 to 393 ps (87 ps spread) / 294 to 479 ps | `eq_lane_route`, a8e63b6 / 5ad4893 |
| top level setup / hold, routed, extracted, partition views, both modes | 0 ps | setup met / -28.8 ps at FF (258 endpoints), -25.5 ps at SS | `signoff_birjand_eq`, 5676209 |
| top level detailed-routing violations | 0 | 1,431 after two passes (354 shorts) | `birjand_eq_route2`, 5676209 |
| static IR drop per rail, top level with the partitions' views (mesh before 02713ff) | 2.5% | 4.95% VDD / 5.00% VSS | `signoff_birjand_eq`, 5676209 |
| insertion delay to any sink, SS, flat | 595 ps | 667.1 ps (732.3 at 5676209) | `make clock-report` on the final databases, `birjand_eq_route5`, 1b55769 (`runs/flat_clocks_route5.txt`) |
| skew over all core flops and memory pins, flat | 100 ps | 204.4 ps at SS, 151.7 ps at FF (260.8 / 197.8 at 5676209) | the same run |
| hold buffers, share of cell area, flat | 10% | 5.37% (lane 6.08%, tracker 2.49%, top 7.50%) | `make shares` on every level's final database, `birjand_eq_route5`, 1b55769 (`runs/shares_route5.txt`) |
| SLVT cells, flat | 35% | 15.59% | the same run |
| static IR drop per rail, flat sum (top plus the worst partition) | 3% | 3.74% VDD / 3.75% VSS | `make ir-sum` on the three whole runs, 1b55769 (`runs/ir_sum_route5.txt`) |
| static IR drop per rail, partitions' own share (0.5%) | 0.5% | tracker 0.22% / 0.21%, lane 0.20% / 0.21% | `signoff_eq_tracker`, 7a32dbf; `signoff_eq_lane`, fb082fe (read by `make ir-sum`) |
| setup and hold, flat across both levels, routed | 0 ps | func SS setup -87.4 ps (the top level's merge), hold -9.7 ps at SS and -25.0 ps at FF (the lane's scan paths); across partition boundaries setup met, hold +22.6 ps (SS) / -11.3 ps (FF) (at 5676209: -522.5, -62.5, -91.5; boundaries -24.4 / -34.8) | `make flat-timing` on the final databases, `birjand_eq_route5`, 1b55769 (`runs/flat_timing_route5.txt`) |

### RTL freeze

The RTL is frozen at commit d10e441, whose last change made the pilot
store's busy flags stay known in the four-state run without changing the
logic. Every later RTL change needs a reason from a report, a review or a
failing test. Review findings T1 and T2 (the covariance builder's and the
correlator's intake pacing) are such reasons and are open.

### Closed

- Specification (`doc/`), interface with every port and register, design review with the plan's eleven findings, three later cases (commit d3535fc) and the review of the shared tracker engine and the clock trees (T1 to T9, commit 96a4e92).
- Bit-accurate model (`model/`), vector generator and committed cases (`tests/cases/`), including a Doppler sweep of 13 slots from standstill to 115% of the 500 km/h Doppler (commit 1ff7668).
- Full RTL of all three levels, frozen at d10e441.
- Bench: every run passes at every level; coverage 95.9% of lines and 91.5% of branches at the top level, above 90% at the lane and the tracker, with three reasoned exclusions (commit 1ff7668); coverage and the four-state run are in CI.
- The project's own checks (commits 89a5bba to 2fbf9fa), each seen failing on a bad input: scan shift simulation through every chain (`make scan-shift`, passes on the routed tracker at bd8714e, on the lane after detailed placement, and on the routed top level through all 22 chains of both levels, 129,656 bits, at 5676209 and on the final database of `birjand_eq_route5` at 1b55769), four-state Icarus run after reset (`make four-state`, passes at 89a5bba and in the CI run at 0a3e84e), flat timing and the flat clock report (`make flat-timing`, `make clock-report`, run on every level's final database at 1b55769, results under Open), hold-buffer and SLVT shares and utilization (`make shares`, passes on every level's final database at 1b55769), flat IR sum (`make ir-sum`, run on the three whole sign-off runs at 1b55769: 3.74% / 3.75% against 3%, under Open).
- Flow stages to GDS at every level: clock tree with memories clocked ahead of their drivers and root padding to a common insertion target, repair with the SDC read again, global and detailed routing, a timing ECO by threshold swaps on the routed database (`11_eco`, 5860ee7 and 9ea1ad8), fill, the database and DEF written before extraction (f478215), extraction, GDS that fails if KLayout joins DEF paths, and views from the routed database one corner a session, with the obstructions clipped to the die (da615da).
- Lane routed to GDS on its first floorplan (run `eq_lane_route`, 5ad4893), which the main line no longer builds; scan shift passes on its final database (`make scan-shift`, bd8714e).
- Tracker routed to GDS with no routing or antenna violation (run `eq_tracker_route`, fb7bfeb), and again from synthesis on a new machine (2619b1d, 0 violations, every figure to global route repeated). Its whole sign-off run in both modes on the rebuilt tracker (`runs/signoff_eq_tracker.txt`, 7a32dbf) passes 25 checks, among them slack, LVS, routing, DRC, IR, gatesim, equivalence, crossings, bench and coverage. Open there: its own mutant draw (25 of 30 in that run, 26 of 30 with the bench of 8bb0f24) and the RTL comparison (diagnosed, `runs/eq_tracker_rtl.rst`).
- Top level routed to GDS on a floorplan with a 30 um channel over the tracker (run `birjand_eq_route2`, 5676209): global route overflow 1,305 from 105,937, every partition pin reached. Its whole sign-off run in both modes (`runs/signoff_birjand_eq.txt`, stopped before DRC, LVS and the levels item reported) passes lock, size, design, bench, coverage, exceptions, constrained, sdc and mutants, and the placement, equivalence, grid, macros, parasitics, corners, power and RTL comparison items apart from stale pending rows, now removed.
- Bench additions (commit 8bb0f24): a range run with generated vectors (`tests/cases/generate_range.py`), the stall run in the lane's list and the lane's port bench; the bench passes at all three levels (`signoff --only bench` on the working tree of 8bb0f24, and the bench item of `signoff_eq_lane` at fb082fe), and the partitions' own mutant draws catch 26 of 30 each (`runs/bench_partition_mutants.rst`, 8bb0f24; the mutants item of `signoff_eq_lane` passes).
- Lane on the main line's floorplan, pins spread, routed to GDS with no router or antenna violation (run `eq_lane_route3`, 1a5f43a); its whole sign-off run in both modes passes LVS, DRC, routing, structure, IR, gatesim, equivalence, RTL comparison and mutants (`runs/signoff_eq_lane.txt`, fb082fe).
- Top level detailed-routed with no violation on the partitions' early views, global route free of overflow (run `birjand_eq_route4`, 97f05db).
- Top level floorplanned, clocked and routed on the partitions' routed views, routed with no violation and streamed to GDS (run `birjand_eq_route5`, 3ffa254 and 1b55769); its whole sign-off run in both modes ends OPEN with 22 checks passed, LVS, routing and macros among them (`runs/signoff_birjand_eq.txt`). Flat timing, the flat clock report and the shares ran on every level's final database (1b55769); the shares meet all 11 targets.

### Open

- Top level (`birjand_eq_route5`, on the partitions' routed views; final database and whole sign-off run at 1b55769, `runs/signoff_birjand_eq.txt`): setup -87.4 ps at SS on 54 endpoints inside the merge, launched from the south branch about 107 ps after the band_east branch clocks the capture and through a 272 ps wire that detailed routing made; hold -7.75 ps (SS) and -6.3 ps (FF) on scan paths of the broadcast and merge registers, which the hold ECO's 136 buffers close before routing (3ffa254), but its routing took about 25 minutes a pass and is not in this final database; 64 pins over the slew limit (worst 624 ps at the test_mode buffer by the tracker), 42 clock pins over 60 ps of slew at TT, static IR drop 3.52% and 3.53% against 2.5% (worst west of the tracker). DRC finds one rule beyond the stock ones on its 442 sampled windows, M5.W.3 four times at x 113.62 um where the tree's last branch nets end on lanes 0 and 2's clock pins in M5, and the flat IR sum is 3.74% / 3.75% against 3% (`runs/birjand_eq_route5.rst`, `runs/signoff_birjand_eq.txt`, `runs/ir_sum_route5.txt`). The levels item stays open until a partition passes a whole run.
- Gatesim on the top level's synthesized netlist: the embedded checks arm on a reset pulse that the unreset reset pipeline can give at power-up, so sign-off's first random start fails (all 9 synthesized-netlist runs fail and all 9 final-netlist runs pass in `signoff_birjand_eq` at 1b55769); the RTL bench failed 7 of 40 random starts the same way. The checks now arm after five cycles of reset, and the RTL bench passes all nine runs from 40 random starts each; the gatesim group has not been run since, and the lane and the top level take the change with their next synthesis (`runs/birjand_eq_gatesim.rst`).
- Lane: the main line builds the second floorplan with its pins spread over their groups' regions (`eq_lane_route3`, 1a5f43a; its placement and tree as at 97f05db). It reads -48.9 ps setup (the CMAC output register's logic depth) and -33.4 ps hold against its global routes, since hold is repaired there on placement estimates (repair on the routes' parasitics had not ended its first pass in 50 minutes), and it routes with no violation. Its whole sign-off run (`runs/signoff_eq_lane.txt`, fb082fe) leaves slack (-22.0 ps setup, -25.0 ps hold at FF), 81 clock pins over the 60 ps slew limit at TT and 78 pins over the 320 ps slew limit at SS open.
- Build time: the top level from its floorplan to the end of detailed routing takes about 1 h 40 min at 8 threads, and its whole sign-off run over an hour (DRC most of it); the lane's router needs about two hours at 8 threads (22.2 GB). A whole rebuild and sign-off of all three levels still does not fit in one working session.
- Clock: flat insertion 667.1 ps at SS against 595 and flat skew 204.4 ps at SS and 151.7 ps at FF against 100; level means lie within 27 ps of the lanes' mean at SS; memories lead their input flops by 39 to 101 ps (aim 20 to 30) (review T5 to T9; `make clock-report` on the final databases, 1b55769, `runs/flat_clocks_route5.txt`).
- Flat timing across the final databases: func SS setup -87.4 ps (the top level's merge) and hold -9.7 ps at SS and -25.0 ps at FF (the lane's pilot-store scan paths); across partition boundaries hold is -11.3 ps at FF on 60 endpoints from lane 2 into the top level, where the partitions' views read -6.3 ps (`make flat-timing`, 1b55769, `runs/flat_timing_route5.txt`).
- Slot pacing with DMRS index 2 offered at full rate (review T1) and the correlator's half rate (T2); first result 1,569 cycles against the plan's 300 (review at 96a4e92; `fn_top_3` workload, 1a325a9).
- The tracker's RTL comparison fails on the routed tracker (2462cb3) on 184 flops that Yosys's memory passes renumbered. The tracker's synthesis now maps register arrays before those passes; on that synthesized netlist alone the item passes 7 of 7 with `--seed 7` and fails with the default draw through the 107 registers that synthesis removes. The tracker needs a layout from this synthesis (`runs/eq_tracker_rtl.rst`).
- Mutant survivors at the top level need better tests: 7 in two draws at 1ff7668 (`runs/bench_mutants.rst`), 6 in the draw of `signoff_birjand_eq` at 5676209, which passes its bars. The partitions' own draws catch 26 of 30 each with the range run, the stall run in the lane's list and the lane's port bench (8bb0f24); three of the lane's catches come only from the port bench, an extra bench, which does not count at a release (76.7% by the design's own bench).
- CI takes 22 to 34 minutes on a quiet machine (the top level's bench, coverage and mutants 12 to 18), over the 20-minute aim. A clean clone with an empty HOME passed all 10 steps at 057f5ce in 27 minutes on a quiet machine (16:52 to 17:19), at 1b55769 in 31 minutes beside the top level's sign-off run, and at 53cc11b in 29 minutes; the commits after 057f5ce change only the README.

