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

*`birjand_eq` placed with the partitions' abstracts, 456 x 458 um (run `birjand_eq_place`, commit c16f260). The small square in the south band is the keep-out.*

The specification is in `doc/` (reStructuredText): `doc/plan.rst` is the plan
with its floorplan and clocking, `doc/interface.rst` gives every port and
register, and each unit has its chapter.

## Status

The design is not signed off. The RTL, the reference model and the top-level
testbench are complete at full size, and every bench run matches the model
word for word. Both partitions and the top level are placed within the
placed-timing target (5% of the period). Clock
trees, routing, GDS and the sign-off runs of layout and timing have not been
run yet, so no layout or timing target below is measured; `signoff/pending`
lists every open item with its figure.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| cycles per group-symbol, busiest lane | 104 | 91 | `fn_top_3` workload, 1a325a9 |
| slot time, locked goal formula | 245,760 | 211,688 | `fn_top_3` workload, 1a325a9 |
| slot time, full-slot RTL run | 245,760 | 211,711 | `scripts/run_slot.sh`, 1a325a9 |
| last pilot to first result (plan budget) | 300 | 1,569 (open) | `fn_top_3` workload, 1a325a9 |
| symbol change gap | 20 | 0 | `fn_top_3` workload, 1a325a9 |
| broadcast latency | 4 cycles | 3 cycles (RTL assertion) | top-level bench, 1a325a9 |
| merge latency | 4 cycles | 2 cycles (RTL assertion) | top-level bench, 1a325a9 |
| lane placed setup slack, SS, 5% OCV, 30 ps | -51 ps | +2.5 ps | `eq_lane_place`, 8612940 |
| tracker placed setup slack | -51 ps | +4.6 ps | `eq_tracker_place`, 1a325a9 |
| top placed setup slack (partition abstracts before the clock tree, an estimate) | -51 ps | +18.5 ps | `birjand_eq_place`, c16f260 |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 26 / 14 | `fn_top_1`, 8612940 |
| setup and hold, flat, extracted | 0 ps | not run | |
| skew, insertion delay | 100 ps, 595 ps | not run | |
| hold buffers, SLVT share | 10%, 35% | not run | |
| static IR drop per rail | 3% | not run | |


### Closed

- Specification (`doc/`), interface with every port and register, design review with the plan's eleven findings and three later cases, each with its covering bench run (commit d3535fc).
- Bit-accurate model (`model/`), vector generator and committed cases (`tests/cases/`); the model's self-tests and the unit benches pass (commit 1a325a9).
- Full RTL of all three levels, with `CMAC_ENGINES` = 1 chosen from the first synthesis (`runs/cmac_engines.rst`).
- Top-level bench: twelve items pass on the RTL in `signoff run --only lock,design,bench` at every level (run `fn_top_3` and the clean-clone CI run, commit c16f260); mutants pass at the top level (run `fn_top_1`, commit 8612940, and again in the CI run at c16f260).
- Flow through detailed placement for the partitions (runs `eq_lane_place` at 8612940, `eq_tracker_place` at 1a325a9) and placement of the top level (run `birjand_eq_place`, c16f260), with SDC by mode, power grids, scan chains and the layout check.

### Open

- Clock trees, routing, GDS and every layout, timing and deck check (`signoff/pending`).
- First result 1,569 cycles after the last pilot word against the plan's 300 (run `fn_top_3`, 1a325a9): the tracker's single shared engine. The locked slot goal holds.
- Partition sizes: the lane is 53,445 cells (run `eq_lane_place`, 8612940) and the tracker 73,865 (run `eq_tracker_place`, 1a325a9) against the plan's 21,000 and 23,000 (`runs/cmac_engines.rst`, `runs/tracker_size.rst`); both are within the locked sizes, but the floorplan grew.
- Ten mutant survivors need better tests (run `fn_top_1`, 8612940; `runs/bench_mutants.rst`).
- The project's own scripts for the four-state reset run, the scan shift simulation, flat timing and the clock, hold-buffer, SLVT and flat IR targets are not written yet.
- Coverage is not yet measured; RTL freeze is not declared.
- The tracker's change to one shared engine with half-rate pilot intake has not had a design review of its own.
- From the top level's placement (run `birjand_eq_place`, c16f260): the partitions' abstract target writes no typical view, their abstracts block M6 over the lanes and M7 over the tracker, `scan_en` settling is timed nowhere, and the top's chain 0 (3,884 flops) sets the shift time.
- CI takes about 25 minutes (a clean clone with an empty HOME passed 9 of 9 steps, commit cd6878b), over the 20-minute aim, mostly the top level's mutants (about 14 minutes).

## Test command

```
make ci
```

`make ci` (run by `.ci/run`) runs `signoff run --only lock,design,bench,mutants`
at every level, synthesizes every level, takes `eq_lane` through global
placement with the flow's checks (no unconstrained endpoint, no constraint
that matches nothing, no illegal macro, no unconnected supply), runs
`signoff run --early` on every level and holds the placed lane and the flow's
settings to the floorplan and scan targets (`scripts/check_layout.py`). It
ends with a line `N passed, N failed`.

## Building

| command | result |
| --- | --- |
| `make synth LEVEL=eq_lane` | synthesized netlist in `build/eq_lane/` |
| `make place LEVEL=eq_lane` | floorplan, power grid, scan, placement, each saved as a database |
| `make abstract LEVEL=eq_lane` | LEF and Liberty of the placed partition for the top level |
| `make place LEVEL=birjand_eq` | the top level placed with the partitions' abstracts |
| `scripts/run_slot.sh` | a full-slot RTL run measuring the slot time |

`build/` may be a link to a folder elsewhere; every result in it is rebuilt
from the committed files.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, and OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7
platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3 with NumPy.
