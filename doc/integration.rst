Integration
===========

Birjand-EQ (``birjand_eq``) is delivered as one hard block in ASAP7 at
983.04 MHz, with four lane partitions and one tracker partition inside. The
chip places it as a macro, feeds its bumps, drives its clocks, resets and
test controls, and connects its four interfaces. This chapter gives what the
chip needs for that. Every figure names the file or run it comes from. The
block is not signed off, and the open items at the end stand against the
figures given here.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from each level's
final database and the partitions' routed abstracts, reads each one back
with the tool that uses it, and lists every file with its size and SHA-256
in ``build/handoff/manifest.txt``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made from
   * - GDS
     - ``gds/birjand_eq.gds`` (partitions merged), ``gds/eq_lane.gds``, ``gds/eq_tracker.gds``
     - each level's ``final.gds``
   * - LEF
     - ``lef/birjand_eq.lef``, ``lef/eq_lane.lef``, ``lef/eq_tracker.lef``
     - the top level's abstract written from its final database; the partitions' routed abstracts, which the top level was routed against
   * - Liberty
     - ``lib/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib`` for each level
     - ``write_timing_model`` on the routed database with its extracted parasitics, one corner a session
   * - netlist
     - ``netlist/birjand_eq.v`` (flat, partitions as instances), ``netlist/eq_lane.v``, ``netlist/eq_tracker.v``
     - each level's ``final.v``
   * - SPEF
     - ``spef/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef`` for each level
     - each level's ``final.spef``; the kit has one set of extraction rules, so the three corners are the same extraction, as in sign-off
   * - SDC
     - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``, ``sdc/PARTITION_budget.sdc``
     - each mode's constraints as sign-off reads them, written out against the final database; the budget files hold the top level's measured share at each partition port

The top level's Liberty leaves the clock pins undriven, so the chip's own
tree sets their slew. The SRAMs have only a typical view in the kit, so every
figure that rests on them, and every partition view, is an estimate.

Outline and pins
----------------

The outline is that of run ``birjand_eq_route5``, whose final database was
written at commit 1b55769. It is set by ``flow/birjand_eq/floorplan_blocks.tcl``,
which ``scripts/pack_floorplan.py`` generates. The die is 456.192 x 476.280 um
(217,275 um2), with the origin at its south-west corner. The outline is being
changed to at most 200,000 um2 (goal ``die_area_um2``), and that floorplan is
not yet routed, so the figures in this section will change with it.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - ``clk``
     - west
     - M4
     - y 327.24
   * - ``pilot_valid``, ``pilot_ready``, ``pilot_data``
     - west
     - M4
     - y 62.9 to 76.9
   * - ``rst_n``, ``data_req_*``, ``data_rsp_*``
     - west
     - M4
     - y 158.8 to 178.9
   * - ``dmp_valid``, ``dmp_data``, ``dmp_symbol``, ``dmp_last``
     - east
     - M4
     - y 166.1 to 178.9
   * - ``reg_clk``, ``reg_rst_n``, ``reg_*``
     - north
     - M5
     - x 225.3 to 275.0
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - M5
     - x 179.9 to 273.5

The sides and layers are those of ``flow/birjand_eq/floorplan.tcl``, and the
spans are the pin centres in ``lef/birjand_eq.lef`` of that run. The ``clk``
pin reaches 0.2 um west of the die edge. The block routes signals on M1 to
M7 and its LEF obstructs M1 to M8 over the whole outline. M9 carries only
the supply straps, which the LEF gives as pins, so M9 has no blanket
obstruction.

Keep-out
--------

The keep-out for the modem's thermal sensor and process monitor is a 40 x
40 um square from x 132.352 to 172.352 um and y 80 to 120 um, centred one
third of the die width from the west edge and 100 um inside the south edge
(``keep_out`` in ``flow/birjand_eq/floorplan_blocks.tcl``). The block places
no cell in it and has a routing obstruction on each of M1 to M7 over it, so
no cell and no signal wire of the block on M1 to M7 enters it. The chip must
keep its own cells and its M1 to M7 wires out of it as the requirements ask.
The block's M8 and M9 supply mesh covers the whole die, the keep-out
included.

Power
-----

The block takes its supplies from the chip's bumps on M9, which the flow
models as 16 um pads on M9 straps of the pad's net. VDD pads are centred at
(8 + 50 i, 8 + 50 j) um and VSS pads at (33 + 50 i, 33 + 50 j) um, so each
rail is on a 50 um pitch: 90 VDD pads (i from 0 to 8, j from 0 to 9) and 81
VSS pads (i and j from 0 to 8). The positions are ``bumps_VDD`` and
``bumps_VSS`` in ``flow/birjand_eq/floorplan_blocks.tcl``, and sign-off reads
each pad as five points 4 um apart along its strap
(``flow/birjand_eq/bumps.toml``). The chip's bumps must land on these
positions, on the M9 straps that ``lef/birjand_eq.lef`` gives as the
``VDD`` and ``VSS`` pins. The straps are 1.6 um wide, a pair every 10 um
(Top-level implementation, Power grid).

The static IR-drop limit of 3% per rail is shared between the block's
levels, 2.7% for the top level and 0.3% inside each partition (Design plan,
Revision after the first full pass). Sign-off takes the bumps as ideal
sources, so the whole 3% is spent inside the block, measured from its bumps.
The project's files leave no share of it to the chip, and the chip's drop up
to the bumps comes on top. The measured drops exceed the limit (Open items).

The IR analysis uses these per-macro powers, which are the requirements'
estimates (``[power]`` in the partitions' limits files). The other cells take
the power of the bench's workload run.

.. list-table::
   :header-rows: 1

   * - memory
     - power each
     - in the block
     - total
   * - 256x128 (``fakeram_256x128``)
     - 3 mW
     - 17 (4 a lane, 1 in the tracker)
     - 51 mW
   * - 64x256 (``fakeram7_64x256``)
     - 2 mW
     - 4 (1 a lane)
     - 8 mW
   * - 256x32 (``fakeram7_256x32``)
     - 1 mW
     - 4 (1 a lane)
     - 4 mW

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - function
   * - ``clk``
     - 1017.25 ps (983.04 MHz)
     - 5000 ps
     - core, every flop and SRAM of the block but the register port
   * - ``reg_clk``
     - 4069 ps (245.76 MHz), asynchronous to ``clk``
     - 5000 ps
     - register port

Both clocks take 30 ps of setup and 10 ps of hold uncertainty, and the
constraints derate every cell and net by 5% early and late. ``func`` holds
``test_mode`` and ``scan_en`` at 0. ``shift`` holds ``test_mode``, ``rst_n``
and ``reg_rst_n`` at 1 and times ``scan_en`` as an ordinary input on ``clk``.

``clk`` enters at the west pin and runs east along the channel between the
lane rows to a root buffer in the channel between the lower lanes. From the
root, matched branches reach each partition's clock pin and each group of the
top level's registers (Top-level implementation, Clock tree). The figures
below are from ``scripts/flat_timing.py clocks`` on the final databases of
``birjand_eq_route5``, ``eq_lane_route3`` and the rebuilt tracker, with
extracted parasitics. Arrival is the midpoint of the early and late arrival
of the rising edge from the ``clk`` pin, and the latest late arrival is the
insertion delay.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean arrival over every flop and SRAM clock pin
     - 515.8 ps
     - 347.3 ps
   * - insertion delay, latest late arrival (limit 595 ps at SS)
     - 667.1 ps
     - 477.1 ps
   * - flat skew over every flop and SRAM clock pin (limit 100 ps)
     - 204.4 ps
     - 151.7 ps
   * - trunk, pin to the root buffer
     - 114.4 ps
     - 84.3 ps
   * - top-level flops, min to max (3,888)
     - 456.5 to 549.7 ps
     - 322.3 to 380.6 ps

Every port is registered next to its pin, and the port budgets below count
from the mean clock arrival at the block's registers. The chip must balance
its launch and capture registers against that mean arrival (515.8 ps at SS,
347.3 ps at FF on ``clk``), not against the latest sink. The register port's
budgets count from the mean arrival on ``reg_clk``.

Port budgets
------------

The budgets are those of ``flow/birjand_eq/func.sdc`` and
``flow/birjand_eq/shift.sdc``, which sign-off holds to the specification's
limits. A budget is the external delay the chip may use at the pin: the
latest input arrival, or the time the chip needs after an output. Minimum
delays are 0 ps. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each
output loads 4 fF.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - ``func`` input
     - ``func`` output
     - ``shift``
   * - ``pilot_valid``, ``pilot_data``, ``pilot_ready``
     - clk
     - 460 ps
     - 460 ps
     - 2500 ps
   * - ``data_req_ready``, ``data_rsp_*``, ``data_req_valid``, ``data_req_addr``
     - clk
     - 510 ps
     - 510 ps
     - 2500 ps
   * - ``dmp_*``
     - clk
     -
     - 410 ps
     - 2500 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - reg_clk
     - 1800 ps
     - 1800 ps
     - 2500 ps
   * - ``scan_in``, ``scan_out`` (chain 1 on reg_clk), ``scan_en``
     - clk
     - 200 ps
     - 200 ps
     - 2500 ps
   * - ``rst_n``, ``reg_rst_n``
     - own clock
     - release within one ``clk`` period, no hold check
     -
     - held at 1

Resets
------

Both resets are asynchronous at the pins and active low. Each reaches only
its two-stage synchronizer, so its clock must run for the whole reset, and
the minimum length counts that clock's cycles (Interface, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - the core, both partitions and the core side of the register crossing
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``
     - the register port's request state

The order is free: the resets may be asserted and released in any order and
may overlap. The core is up at most 24 ``clk`` cycles after ``rst_n`` rises
(12 by the design), and ``STATUS`` bit 0 reads 0 two to three ``reg_clk``
edges later. While the
core is not up, ``pilot_ready``, ``data_req_valid`` and ``dmp_valid`` are
held low. The behaviour of each reset alone and during a register access is
given in Interface, Resets.

Scan
----

The block has full scan with clock gating, 22 chains, none of which crosses
between clocks. The lengths are those of the scan stage's chain reports on
each level's final database (``birjand_eq_route5``, ``eq_lane_route3`` and
the rebuilt tracker).

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - level
     - clock
     - flops per chain
   * - 0
     - top level
     - clk
     - 3,884
   * - 1
     - top level
     - reg_clk
     - 72
   * - 5:2, 9:6, 13:10, 17:14
     - lanes 0 to 3
     - clk
     - 2,003, 2,004, 2,004, 2,004 in each lane
   * - 21:18
     - tracker
     - clk
     - 2,714 each

Chain 0 sets the shift time. The scan flops have only an inverted output, so
each chain inverts at every stage. In shift mode both clocks run at 200 MHz
and ``test_mode`` is held at 1, which opens every clock gate and takes the
reset synchronizers out of the path. ``scan_en`` is high while the chains
shift and is timed in ``shift`` as an input on ``clk``, with the 2500 ps
budget of the other ports (Port budgets). The block does not yet meet that
budget (Open items). In functional operation both are held at 0.

Registers
---------

The register map, the access rules and the outcome of each reset during an
access are in Interface, Register port. Every register reads the same in
both copies of the block.

Two copies in the modem
-----------------------

The modem carries two copies, one per high-Doppler component carrier. Nothing
inside the block differs between them: both use the same GDS, netlists and
views, and the block has no input or register that tells the copies apart
(``ID`` reads 0x42455130 in both, and the lane positions are tied inside the
top level). What differs is outside the block: each copy's interfaces
connect to its own carrier's channel estimator, symbol buffer and demapper,
and its register port needs its own place in the chip's address map. Each
copy has its own keep-out at the position given above within its own
outline, and its own bumps. The views are made with the block in its drawn
orientation.

Open items
----------

These stand in ``signoff/pending`` and the README's status as of commit
7283e50.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - die area
     - 456 x 476 um, 217,275 um2 (``birjand_eq_route5``); the smaller outline is not yet routed
     - 200,000 um2
   * - setup, top level at sign-off
     - -87.4 ps at SS on 54 endpoints inside the merge
     - 0 ps
   * - hold, top level at sign-off
     - -7.75 ps at SS (8 endpoints), -6.3 ps at FF (23), on scan paths
     - 0 ps
   * - flat timing across both levels
     - setup -87.4 ps at SS; hold -9.7 ps at SS and -25.0 ps at FF; across partition boundaries hold -11.3 ps at FF
     - 0 ps
   * - insertion delay, flat
     - 667.1 ps at SS
     - 595 ps
   * - skew, flat
     - 204.4 ps at SS, 151.7 ps at FF
     - 100 ps
   * - static IR drop, top level
     - 3.52% VDD, 3.53% VSS
     - 2.7%
   * - static IR drop, flat sum
     - 3.74% VDD, 3.75% VSS
     - 3%
   * - DRC
     - M5.W.3 four times at x 113.62 um where the tree's last branches end on lanes 0 and 2's clock pins (442 of 2,208 windows checked)
     - none beyond a stock block's
   * - clock pin slew at TT
     - 42 top-level and 81 lane clock pins over 60 ps, worst 149.8 ps
     - 60 ps
   * - pin slew at SS
     - 64 top-level pins over 320 ps, worst 623.7 ps; 78 in the lane, worst 404 ps
     - 320 ps
   * - lane setup and hold
     - -22.0 ps at SS, -25.0 ps at FF
     - 0 ps
   * - gate-level simulation of the synthesized netlist
     - 9 of 9 runs fail (bench checks armed by a power-up reset pulse); 9 of 9 on the final netlist pass
     - all pass
   * - ``scan_en`` setup in ``shift``
     - -3051.9 ps flat at SS; alone, -834.3 ps in the lane and -1267.1 ps in the tracker, on the first pass's final databases (``make budgets``, 73cf592)
     - 0 ps
