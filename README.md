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

![birjand_eq placed: four lanes in a 2 x 2 array above a south band holding the keep-out, the tracker and the top level's logic](runs/pictures/birjand_eq_place.png)

*`birjand_eq` placed with the partitions' abstracts, 456 x 458 um (run `birjand_eq_place`, commit c16f260). The small square in the south band is the keep-out. The routed partitions are in `runs/pictures/eq_lane_route.png` (run `eq_lane_route`, 5ad4893) and `runs/pictures/eq_tracker_route.png` (run `eq_tracker_route`, fb7bfeb); the top level is not routed yet.*

The specification is in `doc/` (reStructuredText): `doc/plan.rst` is the plan
with its floorplan and clocking, `doc/interface.rst` gives every port and
register, and each unit has its chapter.

## Status

The design is not signed off. This is the first full pass through the flow:
the RTL is frozen (below), and the tracker and the lane are routed to GDS.
Both have had a whole sign-off run in both modes (`runs/signoff_eq_tracker.txt`,
`runs/signoff_eq_lane.txt`). The lane
misses setup by 522 ps and hold by 91.5 ps. The top level has its clock tree and a global route with
overflow, and its detailed routing stopped in pin access on a tracker pin
that is off the top level's track grid (`runs/birjand_eq_route.rst`). Timing is not closed at any level, and the top level's
clock insertion is over its limit. `signoff/pending` lists every open item
with its figure; `doc/design_review.rst` holds the review of the tracker's
shared engine and of the clock trees as built (T1 to T9).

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
| tracker setup / hold, routed, extracted, SS and FF, both modes | 0 ps | -46.7 ps (9 endpoints) / -0.016 ps (1) | `signoff_eq_tracker`, fb7bfeb |
| lane setup, placement estimate after the tree / against global routes | 0 ps | -37.4 ps / -451.6 ps | `eq_lane_route`, 5ad4893 |
| lane setup / hold, routed, extracted (sign-off, both modes) | 0 ps | -522 ps (539 endpoints) / -91.5 ps (327) | `eq_lane_route`, `signoff_eq_lane`, 5ad4893 |
| tracker clock: flop arrivals at SS, routed | | 265 to 302 ps (37 ps spread) | `eq_tracker_route`, fb7bfeb |
| lane clock: flop arrivals at SS, placement estimate / routed | | 306 to 393 ps (87 ps spread) / 294 to 479 ps | `eq_lane_route`, a8e63b6 / 5ad4893 |
| insertion delay to any sink, SS | 595 ps | about 670 ps at the top registers (open, an estimate) | top `6_cts`, db779ae |
| skew over all core flops and memory pins, flat | 100 ps | not measured flat (the top level is not routed) | |
| hold buffers, share of cell area, flat | 10% | 4.82% (lane 5.44%, tracker 2.49%, top 6.21%) | `make shares` on lane `9_grt`, tracker `final`, top `6_cts`, a5551ac |
| SLVT cells, flat | 35% | 15.29% | the same run |
| static IR drop per rail, partitions' own share (0.5%) | 3% flat | tracker 0.22% / 0.21%, lane 0.31% / 0.32% (flat sum not run) | `signoff_eq_tracker`, fb7bfeb; `signoff_eq_lane`, 5ad4893 |
| setup and hold, flat across both levels | 0 ps | placed data only, ideal clocks: +2.5 ps / -12.7 ps; not run routed (the top level is not routed) | `make flat-timing` on placed data, e281ce1 |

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
- The project's own checks (commits 89a5bba to 2fbf9fa), each seen failing on a bad input: scan shift simulation through every chain (`make scan-shift`, passes on the routed tracker at bd8714e, on the lane after detailed placement and on the top level's placement), four-state Icarus run after reset (`make four-state`, passes at 89a5bba and in the CI run at 0a3e84e), flat timing and the flat clock report (`make flat-timing`, `make clock-report`, run on placed data only), hold-buffer and SLVT shares and utilization (`make shares`, passes at a5551ac), flat IR sum (`make ir-sum`, not run on real output yet).
- Flow stages to GDS at every level (commits d10e441 to a5551ac): clock tree with memories clocked ahead of their drivers and root padding to a common insertion target, repair with the SDC read again, global and detailed routing, fill, extraction, GDS, and views from the routed database one corner a session.
- Lane routed to GDS (run `eq_lane_route`, 5ad4893); scan shift passes on its final database (`make scan-shift`, bd8714e).
- Tracker routed to GDS with no routing violation and no antenna violation (run `eq_tracker_route`, fb7bfeb). Its whole sign-off run in both modes passed lock, design, size, coverage, bench, antenna, placement, grid, structure, equivalence, macros, crossings, electrical, parasitics, corners, clocks, sdc, power and IR, and found setup and hold as in the table and 20 M2 pieces missing from the GDS; gatesim passed too; DRC, routing (corner spacings the router did not report), the RTL comparison (4,449 registers differ, not yet diagnosed) and the tracker's own mutant draw (25 of 30) are open (`runs/signoff_eq_tracker.txt`). Its verdict was SIGNOFF FAIL, from pending rows that had gone stale; they are removed.

### Open

- Lane: routed with 735 router violations left after 6 iterations (76 shorts in sign-off); its first global route left paths 451 ps short on long detours around the memory channels, so its floorplan needs wider channels or a lower utilization (run `eq_lane_route`, 5ad4893). Its sign-off run (`runs/signoff_eq_lane.txt`, bd8714e) passes bench, coverage, gatesim, equivalence, the RTL comparison, crossings, power and IR (0.31% and 0.32%), and leaves slack, electrical, clock slew, routing, DRC, LVS shorts and its own mutant draw (20 of 30) open.
- Top level: global route leaves 105,937 overflow after one round (west-east traffic through the channels beside the tracker, which blocks M1 to M6); detailed routing stops with DRT-0073 on `u_tracker/cfg_freeze`, an M5 pin a quarter pitch off the top level's tracks, so the top level has no routed database, GDS or sign-off run yet (run `birjand_eq_route`, a5551ac).
- Clock: insertion about 670 ps against 595 at the top (trunk and branch about 330 ps, partitions about 340 ps); the lane's flops spread 87 ps; the partitions' port registers are not clocked one-sided (review T5 to T7, T9; top `6_cts` at db779ae, `eq_lane_route` at 5ad4893).
- Slot pacing with DMRS index 2 offered at full rate (review T1) and the correlator's half rate (T2); first result 1,569 cycles against the plan's 300 (review at 96a4e92; `fn_top_3` workload, 1a325a9).
- Timing: the tracker misses setup by 46.7 ps in the correlator's product registers (`signoff_eq_tracker`, fb7bfeb); no ECO has run.
- The tracker's GDS lacks 20 short M2 wire pieces that the KLayout stream drops from the DEF (sign-off's item `gds/wires`), and sign-off's DRC on 45 of its 225 windows finds 14,733 V1 enclosures by M2, 979 M3 and 136 M2 corner spacings and a few more, where the router reported none; the stream of the DEF is the first suspect (`signoff_eq_tracker`, fb7bfeb; the lane's run at bd8714e shows the same kinds).
- Flat timing, the flat clock report, flat skew and the flat IR sum need the routed top level.
- Seven mutant survivors at the top level need better tests (two draws at 1ff7668, `runs/bench_mutants.rst`); the partitions' own draws catch 25 of 30 (tracker, fb7bfeb) and 20 of 30 (lane, bd8714e) against 85%.
- CI takes 22 to 34 minutes depending on the machine's load (the top level's bench, coverage and mutants 12 to 18), over the 20-minute aim. A clean clone with an empty HOME passed all 10 steps at commit 0a3e84e and again at b01917f (about 25 minutes); later commits change only the README, `signoff/pending` texts and `runs/`.

## Test command

```
make ci
```

`make ci` (run by `.ci/run`) runs `signoff run --only lock,design,bench,coverage`
at every level (with the mutants at the top level), the four-state run, synthesizes every level, takes `eq_lane` through global
placement with the flow's checks (no unconstrained endpoint, no constraint
that matches nothing, no illegal macro, no unconnected supply), runs
`signoff run --early` on every level and holds the placed lane and the flow's
settings to the floorplan and scan targets (`scripts/check_layout.py`). It
ends with a line `N passed, N failed`.

## Building

| command | result |
| --- | --- |
| `make eq_lane-synth` | synthesized netlist in `build/eq_lane/` |
| `make eq_lane-place` | floorplan, power grid, scan, placement, each saved as a database |
| `make eq_lane-gds` | clock tree, routing, fill, extraction and GDS of the lane (stages `cts`, `grt`, `route`, `final`, `gds`) |
| `make eq_lane-abstract` | LEF and SS, TT and FF Liberty of the routed partition, one corner a session |
| `make top-gds` | the top level from placement to GDS, with the partitions' GDS merged |
| `make signoff` | every level to GDS, `signoff run` at every level, and the project's own checks |
| `scripts/run_slot.sh` | a full-slot RTL run measuring the slot time |

`build/` may be a link to a folder elsewhere; every result in it is rebuilt
from the committed files.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, and OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7
platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3 with NumPy.
