Partition implementation
========================

The lane (``eq_lane``) and the tracker (``eq_tracker``) are hardened as
blocks of their own and placed at the top level as macros, the lane four
times and the tracker once. Both go through the same flow. Synthesis is
OpenROAD-flow-scripts (ORFS), and every later stage is a Tcl script of the
project run by OpenROAD, which reads the database of the stage before and
saves its own. The level's settings are in ``flow/LEVEL/config.mk``, the
common ones in ``flow/common/settings.mk``, and make rebuilds a stage only
when its input database, script or settings changed.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
     - work
   * - synthesis
     - ORFS ``synth``
     - ``synth.v``
     - Yosys with the slang front end, hierarchical, ABC speed script, SS libraries
   * - floorplan
     - ``floorplan.tcl``
     - ``2_floorplan``
     - core from the synthesized area, memories and pins by query, halos, taps
   * - power grid
     - ``pdn.tcl``
     - ``3_pdn``
     - rails, straps, supply pins, grid check
   * - scan
     - ``scan.tcl``
     - ``4_scan``
     - every flop replaced by its scan twin, scan enable connected
   * - global placement
     - ``place.tcl``
     - ``5_place``
     - timing-driven placement, then the chains stitched by location
   * - repair
     - ``repair.tcl``
     - ``6_repair``
     - port buffers, slew and capacitance repair, setup repair
   * - detailed placement
     - ``detail.tcl``
     - ``7_detail``
     - legalization, grid check, timing at SS and FF
   * - clock tree
     - ``cts.tcl``
     - ``8_cts``
     - tree, leaf balancing, memory links, chains ordered along the tree, repair
   * - global route
     - ``grt.tcl``
     - ``9_grt``
     - routes, then setup and hold repair against them
   * - detailed route
     - ``route.tcl``
     - ``10_route``
     - detailed routing, antenna check
   * - ECO
     - ``eco.tcl``
     - ``11_eco``
     - threshold swaps on the routed database's extraction
   * - routed repair
     - ``fix.tcl``
     - ``12_fix``
     - slew, setup and hold repair, every net routed again
   * - rework
     - ``rework.tcl``
     - ``13_rework``
     - repair on the routed repair's extraction, nets routed again in rounds
   * - swap
     - ``eco.tcl``
     - ``14_swap``
     - threshold swaps on the rework's extraction
   * - final
     - ``final.tcl``
     - ``final``
     - fill and decap, extraction, final views
   * - abstract
     - ``abstract.tcl``
     - ``abstract/``
     - LEF and one Liberty file per corner for the top level

Each stage is a make target, for example ``make eq_lane-place`` or
``make eq_tracker-detail``, and ``make abstracts`` writes both partitions'
views. Logs are in ``build/LEVEL/logs`` and reports in
``build/LEVEL/reports``.

Synthesis
---------

Synthesis runs at the slow corner (``CORNER = WC``) with LVT, RVT and SLVT
libraries, LVT first, so that flops and clock buffers are LVT. The adder map
is left empty and Yosys's own ABC pass is skipped (``-noabc``), so that ABC
maps the arithmetic for delay at the 1017.25 ps period. ``DFFHQx4`` is
excluded on make's command line, because it has no scan twin and the
platform overwrites ``DONT_USE_CELLS``. Hierarchy is kept
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``), which keeps
the unit names in every cell and path. The reciprocal's seed table and the
tracker's program ROMs are inferred as memories of up to 15,616 bits, so
``SYNTH_MEMORY_MAX_BITS`` is 16,384. They map to logic like any ROM.

Sizes
-----

The core area is derived from the synthesized netlist. The floorplan stage
adds the area of every standard cell, counting each flop as its scan twin,
and the area of the memories, and divides by the starting utilization. The
core then takes the level's aspect ratio (height over width) and is rounded
to 0.432 um in x and two rows (0.54 um) in y. The die adds a margin of
1.08 um on each side. Utilization here is cells and memories over the core,
as sign-off measures it.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - tracker
   * - starting utilization
     - 52%
     - 54%
   * - aspect ratio (height / width)
     - 0.63, the plan's 111 / 176
     - 0.51, to fit the top level's south band
   * - memory area
     - 4 x 1,404.5 + 351.1 + 1,556.1 = 7,525.1 um2
     - 1,404.5 um2
   * - cells at synthesis, memories included
     - 53,445 (8,015 flops)
     - 73,865 (10,856 flops)
   * - cell area with scan flops
     - 7,436.2 um2
     - 10,299.4 um2
   * - core
     - (7,436.2 + 7,525.1) / 0.52 = 28,772 um2, 213.84 x 134.46 um
     - (10,299.4 + 1,404.5) / 0.54 = 21,674 um2, 206.06 x 105.30 um
   * - die
     - 216.00 x 136.62 um
     - 208.22 x 107.46 um

The lane figures come from run ``eq_lane_place`` and the tracker's from
``eq_tracker_place`` (see ``runs/``). The plan's first cut assumed 21,000
cells (2,615 um2) for a lane and 23,000 for the tracker. The lane's RTL at
``CMAC_ENGINES = 1`` synthesizes to 2.5 times that, so the lane is
216 x 137 um instead of 176 x 111 um, and the tracker is 208 x 107 um instead
of 86 x 85 um. The tracker's figures other than its outline are those of
the run on its earlier, square outline (149.47 x 149.04 um at an aspect
ratio of 1.0).

Tracker outline
---------------

The tracker stands in the top level's south band, east of the keep-out and
below the lower lanes. The keep-out's top edge is 120 um above the die's
south edge, so with the lanes' 6 um halo the band is 126 um tall. The
tracker stands 6.48 um above the die edge (6 um on the 2.16 um grid) and
12 um below the lanes, so it fits the band as it is when its die is at most
126 - 6 - 12 = 108 um tall. The aspect ratio of 0.51 gives the present
netlist a core of 206.06 x 105.30 um and a die of 208.22 x 107.46 um,
0.54 um under that height, and a 11.88 um channel to the lanes on the row
grid.

The outline is derived from the netlist at every floorplan, so a larger
tracker is taller and wider at the same aspect ratio, and the packing of the
top level is derived again (``make top-pack``). The tracker's RTL may grow
by up to about 10,000 synthesized cells, to the locked ceiling of 84,000.
At the present 0.1394 um2 of cell area per synthesized cell (scan flops
counted) the ceiling gives:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells and memory (um2)
     - core (um2)
     - die (um)
     - top-level die (um)
   * - present, 73,865 cells
     - 10,299.4 + 1,404.5
     - 21,674
     - 208.22 x 107.46
     - 456.192 x 417.420, 190,424 um2
   * - locked ceiling, 84,000 cells
     - 11,712.6 + 1,404.5
     - 24,291
     - 220.32 x 113.40
     - 456.192 x 422.820, 192,887 um2
   * - the covariance builder's own datapath, 88,656 cells
     - 11,943.1 + 1,404.5
     - 24,747
     - 222.48 x 114.48
     - 457.056 x 424.980, 194,240 um2

With the RTL of 6725fda (88,700 synthesized cells) the floorplan gives the
tracker a core of 221.184 x 112.860 um and a die of 223.344 x 115.020 um,
and the packing of the top level a die of 457.056 x 425.520 um, 194,487 um2.

At the ceiling the band grows by 5.4 um, the tracker's height beyond the
108 um that the keep-out allows, and the die stays 3.6% under its limit of
200,000 um2. The die reaches the limit with a tracker die 129.0 um tall,
which at this aspect ratio is a core of about 31,500 um2, or about 112,000
synthesized cells. At the ceiling the tracker ends at x 398.30 um and the
broadcast and merge regions keep their areas, 26 and 23 um wide, in the
band east of it. The ceiling's tracker outline is computed from the
floorplan stage's rounding, and its packing is a run of the packer on that
size, not a run of the flow. The committed packing is the packer's run on
the tracker of the builder's own datapath (its LEF from the power-grid
database at commit 4db363c) and the lane of the same commit (216.43 um
wide), which the flow has not yet placed. The sign-off size check, not the
flow's cell count, binds the tracker at 84,000.

Lane floorplan
--------------

The six memories stand in one row along the north edge. They are all in the
R0 family, so that their M4 supply pins run horizontally under the M5
straps. A memory's pins are on its west edge in R0 and on its east edge in
MY, so the row pairs them back to back around three channels: pilot stores
0 and 1 face each other, pilot stores 2 and 3 face each other, and the
exponent store faces the covariance store, which stands on the east edge.
The two pilot channels are 21.6 um wide, which the pins of two memories
(534 signals) need on M3 and M5 at 70% of the tracks left after the reserve
and the M5 straps. The third channel takes the rest of the width, 62 um, and
holds the update engine beside the covariance store that it reads. With
three channels of 35.1 um the placer had spread the update engine over the
third channel and the south of the second, and its routes detoured around
the pilot stores (``runs/eq_lane_route2.rst``). The script finds the memories by
master name and orders the pilot stores by instance name, so no instance is
named in it. Each memory sits on the site grid in x, so that the rows cut
around it leave no slivers, and on a 2.16 um grid in y, which is the row
grid and puts its M4 pins on the M4 tracks. Below the row, 48.6 um of the
core's height holds the pin registers and most of the datapath.

A halo of 2.16 um around each memory is kept free of cells twice: the taps
cut the rows there, and a placement blockage keeps the global placer out.
The fakeram pins need hold buffers at every corner, which the channels leave
room for.

Every lane pin is on the south edge on M5, in groups whose order follows
the top level's buses. The clock pin is at the
middle of the edge, where the top level's branch ends.

.. list-table::
   :header-rows: 1

   * - part of the south edge
     - ports
   * - west end
     - ``rst_n``, ``lane_id``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - west half
     - ``pil_*``, then ``dat_*``
   * - middle
     - ``clk``
   * - east half
     - ``bc_*``, ``cov_*``, ``sts_*``, then ``res_*``

Each group takes a share of its half proportional to its pin count.
``place_pins`` chooses the order within a group, and the pins are then
spread evenly over the group's share on the M5 tracks, about six tracks a
pin in the west half and four in the east half. Packed at two tracks a pin,
as ``place_pins`` leaves them, the data and broadcast groups made the
densest routing of the lane (``runs/eq_lane_route3.rst``).

Tracker floorplan
-----------------

The Doppler state stands on the north edge in R0, its west edge at 60% of
the core width and its pins facing west, towards the correlator. The strip
east of it holds the output registers next to the broadcast and covariance
pins. The tracker's pins face the top level's south band. The keep-out
stands west of the tracker's upper half, so the pilot pins take the lower
half of the west edge, where the intake's wires pass under the keep-out.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``pil_*``, from the intake, lower half
   * - east
     - ``bc_*``, ``cov_*``, towards the broadcast launch
   * - north
     - ``clk`` at 30% of the width, ``sts_*``, ``cfg_*`` west of the memory
   * - south
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Power grid
----------

Both partitions have M1 and M2 rails at the row pitch, M5 straps
(0.12 um wide, 2.7 um pitch) across the whole core, memories included, and
M6 straps (0.288 um, 5.4 um pitch). The memories' M4 supply pins connect to
the M5 straps that cross them. The lane's supply pins are its M6 straps. The
tracker adds M7 straps (0.288 um, 5.4 um pitch), which are its pins, and its
M6 to M7 vias take a cut pitch of 0.078 um, because the default arrays break
the V6 spacing rule. The top level's mesh on M8 and M9 reaches these pins by
stacked vias. The stage ends with ``check_power_grid`` on both nets, and the
detailed placement stage repeats it with every cell placed. Static IR drop
has not been analysed yet.

Scan
----

OpenROAD's ``scan_replace`` fails on ASAP7, so ``scan.tcl`` replaces each
``DFFHQNx1`` to ``x3`` by the ``SDFHx1`` to ``x3`` of the same flavour, with
the same instance name and connections, and ties its scan enable to
``scan_en``. ``SDFH`` has only ``QN``, as ``DFFHQN`` does, so the function is
unchanged and the chains invert at every stage. No flop in either partition
has an asynchronous reset.

After global placement each level's flops are cut into four vertical strips
of equal count, one chain per strip. Within a strip the flops follow a
Hilbert curve over the strip, which starts in its south-west corner and ends
in its south-east one, so every chain starts and ends near the pin edge.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and the tie cell that
held ``scan_out[i]`` low in the netlist is removed. A chain never ends on a
synchronizer's first stage (an instance matching ``SCAN_AVOID_LAST``): the
last flop that is not one is moved to the end. In ``eq_lane_place`` the lane's
chains hold 2,003 to 2,004 flops, with a mean distance of 1.8 um between
neighbours.

Once the clock tree is built and the memories have joined it, the clock
stage orders each chain again along the tree. A chain keeps its flops and
both ends, and the flops between follow the tree depth first, each branch
placed by the mean of its flops' old positions, so that neighbours share a
leaf or the buffer above it. Stitched by location alone, most neighbours
sat on different leaves, often behind different clock gates, whose clock
paths part at the clock port: the 5% derates over about 230 ps of clock at
FF then cost a shift path 20 to 30 ps against a clock-to-output of about
30 ps. On the tracker of 6725fda's RTL the order along the tree put 10,081
of 11,259 hops within one leaf (3,521 before) at a mean hop of 4.8 um
(1.7 um before), and the clock stage's hold buffers fell from 7,269 to 989
(``second_pass_partitions``).

The functional SDC leaves ``scan_en`` and ``test_mode`` free in the flow, so
the shift paths are timed and get hold repair. Sign-off holds both by case
analysis in each mode. The flow bounds the paths from ``scan_en`` by
``set_max_delay 4000``, below the 5 ns shift period, instead of the
functional cycle (run ``eq_lane_scan_enable``).

Port budgets
------------

Every partition port is captured in, or driven from, a register next to its
pin, and a transfer between the top level and a partition takes one cycle.
The budgets count from the mean clock arrival at the partition's registers
(sign-off's ``at_mean_arrival``). Each input and output gets a maximum delay
of 650 ps in ``func``, 64% of the period, and a minimum of 0 ps. The
``shift`` mode keeps the same share of its 5 ns period (3.2 ns). The entries are in
``signoff/eq_lane.toml`` and ``signoff/eq_tracker.toml``, with the pin drive
(``BUFx4_ASAP7_75t_L``) and load (4 fF).

The partition's share is 1017.25 - 650 = 367 ps. After 30 ps of setup
uncertainty, 337 ps remain for the port buffer, the wire to the register
and its setup time, or for clock-to-output and the wire to the pin. The
lane's SS view from ``eq_lane_place`` (ideal clock, placed parasitics) needs
at most 141 ps at an input (``cov_data``) and 239 ps at an output
(``res_data`` into 11.5 fF), which leaves 196 ps and 98 ps for the
register's clock offset from the mean once the tree is built. The
tracker's SS view from ``eq_tracker_place`` needs at most 149 ps at an input
(``sts_coef_free``) and 195 ps at an output (``bc_coef``). The plan's offset
inside a partition is 40 ps.

The top level's share is 650 ps for its register's clock-to-output and its
wire to a lane input, or its wire from a lane output and its register's
setup time, plus the offset between the two partitions' mean arrivals (20 ps
in the clock plan). The lanes differ only in that wire. With the lane at
216 x 137 um, 12 um channels and the lanes standing above a south band, the
longest top-level wire runs from a register at the top of the band to the
far end of an upper lane's pin row: about 149 um up (one lane and two
channels) and up to 108 um along the edge, some 260 um in all. Repeated on
M6 and M7 at roughly 0.6 ps per um at SS (an estimate, not measured yet),
that is about 155 ps, so the top level needs about 80 + 155 + 20 = 255 ps
of its 650 ps in the farthest lane position, and less in the lower lanes,
whose pins face the band across one channel. The same 650 ps therefore
holds in all four positions. This must be confirmed by the top level's flat
timing once its floorplan is packed.

Placed timing
-------------

Timing is reported at the end of each stage at SS with scan flops, clock
gates, 5% OCV on cells and nets, 10% on the typical-only memories, 30 ps of
setup uncertainty and ideal clocks. The target before the clock tree is a
worst setup slack no worse than -51 ps, 5% of the period. Hold is reported
at SS and FF but not repaired before the tree.

.. list-table::
   :header-rows: 1

   * - level, run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - cell area (um2)
     - SLVT
   * - lane, ``eq_lane_place``
     - global placement
     - -87.6
     - -1,063
     - -10.0
     -
     -
     -
   * - lane, ``eq_lane_place``
     - repair
     - +0.5
     - 0
     - +17.0 (SS)
     -
     -
     -
   * - lane, ``eq_lane_place``
     - detailed placement
     - +2.5
     - 0
     - -12.7 (FF)
     - 53,553
     - 7,520.1
     - 19.7%
   * - tracker, ``eq_tracker_place``
     - global placement
     - -8.7
     - -43
     - -11.9
     - 71,704
     -
     - 16.7%
   * - tracker, ``eq_tracker_place``
     - detailed placement
     - +4.6
     - 0
     - -12.5 (FF)
     - 72,357
     - 10,314.7
     - 16.6%

The lane's worst path after detailed placement runs inside the update
engine's multiply-accumulate engine, from
``u_datapath/u_update/g_engine[0].u_cmac/acc_stage_tag[8]`` to
``u_datapath/u_update/g_engine[0].u_cmac/out_im[38]``, through 27 cells (an
operand select, then the accumulate and rounding), at +2.5 ps. It is well
beyond the aim of 12 to 16 levels and will lose its slack to the clock tree's
skew and OCV unless the stage is split. The next paths are in the same
engine and in the reciprocal's ``part_low_3``.

The tracker's worst path runs in the shared engine, from
``u_engine/ir_thread[1][15]`` to ``u_engine/s1_multiplicand[16]``, through
21 cells at +4.6 ps, and the next one ends in the correlator's
``reference_power_3``.

Clock tree
----------

Clock budget
~~~~~~~~~~~~

The specification allows 595 ps of insertion to any sink at SS and 100 ps
of skew over every core flop and memory clock pin in the die, at SS and at
FF. Both are shared between the partitions' own trees and the top level's
trunk and branches as follows.

.. list-table:: Clock budget
   :header-rows: 1

   * - share
     - SS
     - FF
   * - partition leaf spread, flops and memory clock pins
     - 50 ps
     - 35 ps
   * - flops of one partition about their mean (within the spread)
     - 20 ps
     - 12 ps
   * - input registers before the partition's flop mean
     - 5 to 20 ps
     - 3 to 12 ps
   * - output registers after the partition's flop mean
     - 0 to 15 ps
     - 0 to 10 ps
   * - memory lead over the flops that drive its inputs
     - 20 to 40 ps
     - 15 to 30 ps
   * - level means (top registers, each partition's flops) apart
     - 20 ps
     - 20 ps
   * - branch drift between the corners
     - 10 ps
     - 10 ps
   * - flat skew, sum of the three above
     - 80 ps
     - 65 ps
   * - margin for extraction against placement estimates
     - 20 ps
     - 35 ps
   * - partition insertion, clock pin to its latest sink
     - 335 ps
     -
   * - trunk and branch, top clock pin to a partition's clock pin
     - 215 ps
     -
   * - insertion aim, sum of the two above
     - 550 ps
     -

The memory lead sets the partition's spread. Hold at a memory's inputs
binds at FF, where a flop's clock-to-output is 36 ps against the memory's
hold of 55 ps after derating, so the lead at FF must be at least 15 ps
with the data path's own wire making up the rest. The memory's link is a
buffer, sometimes behind repeaters, and its delay is cell delay, which
scales by about 1.9 between SS and FF. The lead at FF is therefore 0.5 to
0.75 times the lead at SS, and a lead of 20 to 30 ps at both corners cannot
be built from buffers. In the lane's trials the closest pairs were 30.4 ps
at SS with 14.5 ps at FF and 36.7 ps with 17.8 ps, and on the second pass's
placement 22.6 ps with 16.7 ps. A lead of at least 15 ps at FF thus takes
20 to 40 ps at SS, which the SS spread carries with 10 ps of flops above
their mean. The SS floor has no hold of its own to protect, and at 25 ps
it stopped the lane's clock stage on the second pass's placement, where
the exponent memory's best link read 22.6 ps at SS and 16.7 ps at FF. The top level's three shares (20 ps between
means, 10 ps of drift, the rest margin) are those of the plan.

Insertion counts from the partition's flop mean. The lane's tree needs
eight buffer levels to reach 8,015 flops among six memories, about 300 ps at
SS, and the balancing below pads its leaves to the 95th percentile, so its
flop mean is about 320 ps and its latest sink 15 ps later. The trunk and a
lane branch are 480 um of wire, which at one buffer every 100 um on M5 took
310 ps on placement estimates and 193 to 241 ps after routing. The share of
215 ps leaves 45 ps of margin to the limit.

Tree construction
~~~~~~~~~~~~~~~~~

The clock tree stage (``flow/common/cts.tcl``) starts from the detailed
placement with both corners loaded and clock wires estimated on M5
(19 ohm/um, against the platform's default of 51). The memories' clock pins
are taken off the clock net first, because the tree builder would otherwise
give them a macro tree of their own with an insertion unrelated to the
flops'. The partition's port registers are found by query: the flops whose
D input is reached from a data input port, and the flops that reach an
output port, test ports aside. The tree is then built from
``BUFx12_ASAP7_75t_L`` with sink clustering of 12 sinks within 25 um and
level balancing across the clock gates, and each clock gate's output gets a
tree of its own.

The routed lane's flops spread from 266 to 381 ps behind its clock pin at
SS (``eq_lane_route3``). In the clock tree database the builder's own tree
spread from 276 to 365 ps at SS. The leaves' inputs were 60 ps apart, from
240 to 299 ps, because the bottom level of the H-tree drives leaves up to
90 um apart where the memories leave only channels (for example
``clkbuf_4_5_0_clk_regs`` with nine leaves from x 34 to 122 um). The
latest flops were the pilot store's control registers and the lane
control's at the end of that net. Clusters of 20 sinks within 40 um gave
leaf stages of 26 to 65 ps, and the result buffer's registers behind two
levels of gated tree came 20 ps after the rest. The root pad and each
memory's link, moved up the tree with a long wire, then loaded the upper
nets, and after repair the flops spread from 303 to 423 ps. Tighter
clusters and level balancing alone left 67 to 92 ps, so the stage balances
the leaves itself.

Port registers get leaves of their own. An input register's new leaf is
fed from its old leaf's parent net, one level up, so that it can be
clocked early, and an output register's from its old leaf's net. Leaves
more than 10 ps after the target (the sink-weighted 95th percentile of the
leaves' mean arrival) are fed one level up. Every other leaf is padded with
``BUFx4_ASAP7_75t_L`` buffers ahead of it: the core leaves to the target,
the input registers' to 15 ps before it and the output registers' to 5 ps
after it. The first round adds one pad to each short leaf and measures a
pad (22 to 26 ps at SS), and later rounds pad by the shortfall. No
partition is padded at its root to another's insertion. The top level's
branches take up the difference between partitions.

Each memory then gets a buffer of its own next to its clock pin, fed from
the ungated tree. A source farther than 60 um feeds it through
``BUFx12_ASAP7_75t_L`` repeaters at most 60 um apart, so no long
unbuffered wire reaches the memory. A first version placed the memory's
buffer beside its source and left a 150 um wire to the memory, which at FF
clocked the memory 100 ps after its drivers (run ``eq_lane_route``). The
lead loop times three drive strengths (``BUFx12`` and ``BUFx4`` in LVT,
``BUFx2`` in RVT) on every link, then for each memory predicts the lead at
SS and FF of every source within 180 um with every drive strength, with the
repeaters its distance needs and with one more as a delay, builds the best,
measures it, and corrects later predictions by the error. A source once
measured predicts its other drive strengths and repeater counts from that
measurement, apart by the difference of the timed stages and one
repeater's delay (20 ps at SS, 10 ps at FF), and a prediction from the
timed stages alone is charged a tenth of the worst miss of such
predictions so far. No candidate is built twice. After twelve attempts a
memory still outside the aim gets back its measured link nearest to the
aim, if that lies within ``LEAD_TOLERANCE`` (5 ps, summed over SS and FF),
and otherwise stops the stage with an error. The report holds a line for
every attempt. The aim's window is narrow, because a lead at FF is about
half the lead at SS: on the lane of ``a9ed508`` pilot store 0 came within
1.1 ps of the aim at SS (41.1 ps at SS, 18.7 ps at FF) and no attempt hit
it.

Timing is then repaired against the built tree with the SDC read again
(``clock_tree_built`` set, so that port budgets count from the mean register
arrival, and clocks propagated): ``repair_design``, setup repair with a 5 ps
margin and hold repair with a 5 ps margin, at SS and FF together.
``test_mode`` is held at 0 during repair, as both of sign-off's modes hold
it, so that repair does not chase the paths to the clock gates' test
enables. ``scan_en`` stays free, so the shift paths keep their hold repair.
Hold repair may insert buffers up to 25% of the cell count, the share of
the cell area that the hold-buffer target allows.

The stage's report (``8_cts_clock.txt``) gives each sink class at SS and
FF after each step: all flops, the core flops, the input and output
registers, the clock gates and the memories, and the spread over flops and
memories.

.. list-table:: Lane clock tree, placement estimates (``8_cts_clock.txt`` after repair)
   :header-rows: 1

   * - figure
     - before (``eq_lane_route3``)
     - after (``runs/clock_budget.rst``)
   * - flops at SS, min / mean / max
     - 302.7 / 335.4 / 423.1 ps
     - 308.4 / 336.5 / 361.9 ps
   * - flops at FF, min / mean / max
     - 154.2 / 174.7 / 241.0 ps
     - 159.2 / 174.8 / 197.8 ps
   * - input registers, mean at SS
     - 353.8 ps (port registers)
     - 327.7 ps
   * - output registers, mean at SS
     - as above
     - 333.9 ps
   * - memories at SS
     - 258.4 to 308.7 ps
     - 284.2 to 310.5 ps
   * - memory leads, SS / FF
     - 30.8 to 61.9 / 11.9 to 43.9 ps
     - 26.2 to 39.6 / 17.6 to 25.1 ps
   * - spread over flops and memories, SS / FF
     - 164.7 / 93.9 ps
     - 77.7 / 50.6 ps
   * - hold buffers
     - 6,985
     - 5,666
   * - setup after repair
     - -18.1 ps
     - -22.6 ps

.. list-table:: Tracker clock tree, placement estimates (``8_cts_clock.txt`` after repair)
   :header-rows: 1

   * - figure
     - before (``eq_tracker_route``)
     - after (``runs/clock_budget.rst``)
   * - flops at SS, min / mean / max
     - 299.2 / 324.3 / 348.8 ps
     - 319.0 / 346.0 / 365.7 ps
   * - flops at FF, min / mean / max
     - 157.2 / 171.5 / 188.4 ps
     - 169.3 / 182.7 / 193.0 ps
   * - input registers, mean at SS
     - 328.7 ps
     - 330.9 ps
   * - output registers, mean at SS
     - 331.4 ps
     - 348.1 ps
   * - memory lead, SS / FF
     - 37.4 / 17.7 ps
     - 38.5 / 18.5 ps
   * - spread over flops and memories, SS / FF
     - 74.6 / 41.3 ps
     - 59.1 / 29.5 ps
   * - hold buffers
     - 3,498
     - 4,792
   * - setup after repair
     - +5.3 ps
     - +5.0 ps

The lane's spread is still over its share, and the tracker's tree is
22 ps deeper with 1,294 more hold buffers. The tracker's own tree was
already within 50 ps, so padding its leaves to the 95th percentile added
insertion and moved its output registers 17 ps late without narrowing it
much; a target at the middle of the share would suit it better. Its core flops reach 362 ps at
SS where the target was 332 ps, because a memory's link tapped from a leaf
adds its load to that leaf after the leaf was balanced, and a pad of 22 to
26 ps leaves up to 12 ps of rounding. The output registers stayed near the
flop mean, since their leaves were within half a pad of the target before
padding. Every figure here is an estimate from placement parasitics with
the memories' typical-only views.

Routing
-------

Global routing (``flow/common/grt.tcl``) runs pin access and FastRoute with
a layer adjustment of 0.25 from M2 up, then repairs design rules, setup and
hold against the global routes inside an incremental global route. Detailed
routing (``flow/common/route.tcl``) runs up to 64 iterations and then checks
antennas. The final stage (``flow/common/final.tcl``) places fill and decap
cells, extracts parasitics with the platform's OpenRCX rules (one set, which
serves every corner), reads them into both corners, and writes
``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and ``final.sdc``
with a timing report. ``make LEVEL-gds`` streams ``final.def`` with the cell
GDS through KLayout; the memories have no GDS of their own in the platform,
so their cells stay empty.

The tracker routed without a violation in 2 h 18 min at 7 threads (run
``eq_tracker_route``). After extraction it misses setup at SS by 46.7 ps in
the correlator's product registers and hold at FF by 0.016 ps on one scan
path. Its routed clock reaches the flops between 265 and 302 ps at SS, about
40 ps earlier than the placement estimate on M5, so the common insertion
target of 325 ps rests on an estimate that the routed trees do not keep.

The lane's first global route at the stock reserve of 0.25 did not
converge, and at 0.10 it converged but left paths 451 ps short on long
detours through the memory channels (run ``eq_lane_route``). On the second
floorplan above, the lane routes globally at a reserve of 0.15, with timing
repair against the routes, and takes at most ten detailed-routing iterations
(``flow/common/closure.mk``).

After detailed routing, three stages repair on extracted parasitics and
route what they change. The routed repair plans on estimates and routes
every net again, so the rework extracts its result and repairs slew, clock
pin slew and hold against that. A clock pin over the slew limit moves to
the nearest clock buffer at the same depth of its tree. In its full mode
the rework routes every net again, the clock nets with them. The router
checks no corner, end-of-line or side spacing against nets held as special
wires, and on the lane of aa017ec that left 246 such markers between held
clock nets and signal nets, which only sign-off found. The swap stage then
takes threshold swaps on the rework's extraction without routing.

Abstracts
---------

``make eq_lane-abstract`` and ``make eq_tracker-abstract`` write
``build/LEVEL/abstract/LEVEL.lef`` and ``LEVEL_ss.lib``, ``LEVEL_tt.lib``
and ``LEVEL_ff.lib`` from the final database and its extracted parasitics,
one OpenROAD session per corner, because with several corners loaded the
fast view takes the slow clock-to-output. The session sets
``abstract_view`` before reading the SDC, which then leaves out
``set_driving_cell``, so that the views do not count the clock port's driver
into every arc. Clocks are propagated, so each view carries its partition's
own insertion delay. The LEF keeps the blanket obstruction that
``write_abstract_lef -bloat_occupied_layers`` writes on every layer the
partition uses, except the supply pin layer (M6 in a lane, M7 in the
tracker), which carries only the straps and which the LEF has as pins, so
the top level can route there between them. With ``ABSTRACT_SOURCE`` set to
an earlier stage the views come from placement estimates. ``make
LEVEL-abstract-early`` writes them from the clock-tree database into
``build/LEVEL/abstract_8_cts``, from which the top level can be placed
while the partitions route. They put the lane's clock tree paths 58 to
113 ps later at SS than its routed views do (the tracker's 77 to 96 ps),
so a top-level tree balanced to them clocks the registers that face the
partitions too late, and that top level read -45.4 ps of hold against the
routed views (``runs/birjand_eq_route4.rst``). The top level is therefore
floorplanned, clocked and routed on the routed views
(``PARTITION_VIEWS = abstract`` in ``flow/birjand_eq/config.mk``), as are
its final report, GDS and sign-off (``runs/birjand_eq_route5.rst``).

Checks
------

``make ci-place`` runs the lane through global placement and then two
checks, both of which stop on the first failure and fail when an input is
missing.

``check.tcl`` reads the placed database and the SDC in a fresh session. A
query in the constraints that matches nothing stops it, as does any output of
``check_setup`` (unconstrained endpoints, missing input or output delays,
loops). Each memory must be fixed, inside the core, on the manufacturing grid
and in R0, MY, MX or R180, and no two may overlap. Every cell's supply pins
must be on ``VDD`` and ``VSS``, and each grid must pass
``check_power_grid``. For speed, this target places without the timing
drive, since the checks do not judge slack.

``scripts/check_layout.py LEVEL`` holds the placed DEF and the flow settings
to ``flow/LEVEL/targets.json`` and the locked limits: the routing and supply
pin layers in the settings, the utilization between the start value less its
tolerance and the maximum, the edge of every pin (and the clock pin's place
on it), the memories' count, orientation, distance to a core edge, the free
channel in front of their pins and, once the cells are legalized, their
halos, the keep-outs (cells, pins and wires up to the named layer), and the
scan chains traced through the netlist from ``scan_in`` to ``scan_out``:
every scan flop in exactly one chain, the enable reaching every flop from
``scan_en`` through buffers, balanced lengths, a short mean hop, and no
chain ending on a synchronizer's first stage. The top level's keep-out and
partitions are held by its own targets file through the same script.
