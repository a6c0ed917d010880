Top-level implementation
========================

The top level ``birjand_eq`` is a die of 457.056 x 425.520 um that holds the
four lanes in a 2 x 2 array, all in R0, above a south band with the tracker,
the keep-out and the top level's own logic. The partitions are placed as
macros from their placed abstracts, and the top level's 15,300 cells fill the
band and the channels. Synthesis is OpenROAD-flow-scripts with the partitions
as black boxes. The floorplan, power grid and placement are the project's
Tcl stages in ``flow/birjand_eq/``, run by ``make top-floorplan``,
``make top-pdn`` and ``make top-place``. The clock tree, routing,
extraction and GDS follow as ``6_cts``, ``7_grt``, ``8_route``, ``final`` and
``final.gds``.

.. list-table::
   :header-rows: 1

   * - block
     - instance
     - lower-left corner (um)
     - size (um)
   * - lane
     - ``u_lane0``
     - 5.616, 132.840
     - 216.432 x 137.160
   * - lane
     - ``u_lane1``
     - 233.712, 132.840
     - 216.432 x 137.160
   * - lane
     - ``u_lane2``
     - 5.616, 281.880
     - 216.432 x 137.160
   * - lane
     - ``u_lane3``
     - 233.712, 281.880
     - 216.432 x 137.160
   * - tracker
     - ``u_tracker``
     - 177.984, 6.480
     - 223.344 x 115.020
   * - keep-out
     -
     - 132.352, 80.000
     - 40.000 x 40.000

Packing
-------

The floorplan is derived by the sequence-pair method of Murata, Fujiyoshi,
Nakatake and Kajitani ("VLSI module placement based on rectangle-packing by
the sequence-pair", IEEE TCAD 15(12), 1996, the sections on the constraint
graphs and on the packing by longest paths). A pair of block orders fixes,
for every two blocks, whether one lies left of or below the other. The
horizontal and vertical constraint graphs of the pair are decoded by longest
paths, which give the least packing that keeps those relations (Kahng,
Lienig, Markov and Hu, "VLSI Physical Design", chapter 3, Chip Planning).
``scripts/pack_floorplan.py`` does the packing and writes
``flow/birjand_eq/floorplan_blocks.tcl``, which the floorplan stage reads,
and ``flow/birjand_eq/bumps.toml``, which the sign-off configuration
includes. Both files are generated and must not be edited. ``make top-pack``
writes them again from the partitions' abstracts and the lane's memory
placement.

.. list-table::
   :header-rows: 1

   * - block
     - kind
     - size
     - halo
   * - four lanes
     - hard, R0
     - from ``eq_lane.lef``
     - 6 um
   * - tracker
     - hard, R0
     - from ``eq_tracker.lef``
     - 6 um
   * - keep-out
     - fixed
     - 40 x 40 um
     - none
   * - intake: pilot pins, FIFO and dealing
     - soft
     - 737.0 um2 synthesized, 2,493 um2
     - none
   * - fetch: data pins and sequencer
     - soft
     - 220.7 um2, 747 um2
     - none
   * - broadcast launch
     - soft
     - 411.4 um2, 1,392 um2
     - none
   * - merge with the demapper pins
     - soft
     - 306.1 um2, 1,036 um2
     - none
   * - register port, configuration, status and resets
     - soft
     - 102.3 um2, 346 um2
     - none

A hard block carries a halo of half the 12 um channel, so two facing
partitions stand exactly one channel apart and a partition stands 6 um from
the die edge. A soft block, or logic region, is sized from the synthesized
area of its modules. Placement grew the top level's cells from 1,780 to
3,011 um2 (scan flops, port buffers and repair, run
``birjand_eq_route5``), so each region takes its module's area times
3,011 / 1,780 at 50% utilization. The five add up to 6,014 um2. Their
aspect ratios lie between 1/2 and 2, so that no region is a thin strip.

The keep-out's centre lies one third of the die width from the west edge
and 100 um from the south edge. Its corner is bounded from below by source
edges of weight x* = W/3 - 20 and y* = 80 in the two graphs. The upper
bounds x <= x* and y <= y* are checked after the longest paths, since a
violation is the positive cycle that the upper-bound edges would close
(Cormen, Leiserson, Rivest and Stein, "Introduction to Algorithms", section
22.4, difference constraints). x* depends on the width W, so the packing is
repeated until W settles.

The longest-path packing pushes every block left and down, so a region ends
against its western and southern neighbours however far its pins are. The
first packing left the merge in a 13 um strip against the tracker, 100 um
from the demapper pins, and its fan-out net was routed as a 272 ps wire
(``runs/birjand_eq_route5.rst``). Each region therefore moves within its
slack in the two constraint graphs: between the right edge of the blocks
that the pair puts left of it and the left edge of those right of it, and
the same in y, so that every relation of the pair still holds. Its bus
length alone is a sum of weighted distances in each direction, which is
least at the weighted median of its connections, so the region moves to
that median, or to the nearer end of its slack. The connections follow the
data flow:

.. list-table::
   :header-rows: 1

   * - region
     - connections, weighted by bus width
   * - intake
     - pilot pins on the west edge (145 bits, twice), the tracker's ``pil_*``
       pins and each lane's ``pil_*`` pins
   * - fetch
     - data pins on the west edge (209 bits, twice) and each lane's
       ``dat_*`` pins
   * - broadcast
     - the tracker's ``bc_*`` and ``cov_*`` pins and each lane's
   * - merge
     - each lane's ``res_*`` pins and the demapper pins on the east edge
       (134 bits, twice)
   * - register
     - the north pins and the tracker's ``cfg_*`` pins

Partition pins are the centroids of their groups in the abstracts. Pins on
the die edge slide along it, so only the distance across the die counts for
them.

The search is an annealing over the pair in the manner of Murata et al.:
a swap of two blocks in the first sequence, a swap in both, a move of one
block within one sequence, and a new aspect ratio (1/2 to 2) for a soft
block. The lanes lead the first sequence and close the second in a fixed
order, so every pair searched holds them in one 2 x 2 array with every other
block below them. Every pair is evaluated with its regions moved within
their slack. The cost is the die area, raised by four times the aspect
ratio's excess over 1.05, plus 0.05 um2 per bit and um of bus length, plus a
large penalty for a misplaced keep-out, for a channel over 12 um between
two partitions (the tracker and the lower lanes included), and for a south
band taller than the keep-out or the tracker needs. Eight annealing runs of
20,000 moves (seeds 1 to 8) take 60 s, and the best is kept. After the
search the tracker moves to its latest start in the vertical graph, the
critical-path slack, so that it stands 12 um below the lower lanes.

.. code-block:: text

   plus  (lane2 lane3 lane0 lane1 intake fetch register keepout tracker broadcast merge)
   minus (intake fetch register keepout tracker broadcast merge lane0 lane1 lane2 lane3)
   width critical path: s lane2 lane3 t
   height critical path: s keepout lane0 lane2 t

The width is the lane array's and the height is the keep-out's column. The
positions are then moved to the placement grid: the lanes as one array on
0.432 um in x (sites and M5 tracks) and the row height in y, at the largest
pitch that keeps the channels at or below 12 um, and the tracker on 0.432 um
and 2.16 um (rows and M4 tracks), one step up where moving down would widen
its channel to the lanes.

Die and channel sizes
---------------------

The width is the lane array plus its halos, 2 x (216 + 12) = 456 um, which
rounds up to 456.192 um on the 0.432 um grid. The south band's height is
set by the keep-out: its top edge is at 120 um and the lanes keep their
6 um halo from it, so the lanes stand at 126 um, 125.82 um on the row grid.
The tracker (107.46 um tall) fits below them with 6.48 um to the die edge
and an 11.88 um channel to the lanes. The lane rows add
2 x (136.62 + 12) - 6 = 291.24 um, and the height is 417.42 um on the row
grid.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 456.192 x 417.420 um, 190,424 um2, aspect 1.093, placed in run
       ``birjand_eq_outline``; the committed packing for the tracker of the
       RTL of 6725fda (223.344 x 115.020 um) and the lane of the second
       pass is 457.056 x 425.520 um, 194,487 um2
   * - core
     - inset 1.08 um from the die edge
   * - partitions
     - 140,415 um2, 73.7% of the die
   * - whitespace outside the partitions and the keep-out
     - 48,408 um2, 25.4% of the die
   * - channel between the lane columns
     - 11.664 um
   * - channel between the lane rows
     - 11.880 um
   * - channel between the tracker and the lower lanes
     - 11.880 um
   * - keep-out
     - 132.352 to 172.352 um in x, 80 to 120 um in y

The first pass's die was 456.192 x 476.280 um (217,275 um2). Its tracker was
square (149.47 x 149.04 um) and stood under a 30 um channel, so the band was
185 um tall, 59 um more than the keep-out needs. The tracker now has an
aspect ratio of 0.51 and is as tall as the band allows (Partition
implementation, Tracker outline). The tracker may take up to 0.54 um more
height before it, rather than the keep-out, sets the band, and the die
reaches its limit of 200,000 um2 with a tracker 129.0 um tall. The packer
prints both figures.

The 30 um channel carried the band's west-east traffic past the tracker,
which obstructs M1 to M6: 418 nets of the band alone and 724 more to the
lower lanes crossed the tracker's middle in the first pass. The channel is
now 11.88 um, as the requirements allow no more, so that traffic must
share it with the lanes' pin drops, or cross the lower lanes on M6. The
tracker now ends 70 um from the east edge and the regions that its east
side feeds (broadcast and merge) stand there, so fewer nets cross it than
before. Global routing has not been run on this outline.

The keep-out is a placement blockage and a routing obstruction on each of M1
to M7, and the rows that cross it are cut at its edges before the taps go
in. The floorplan stage stops if any instance stands in it, and the
placement check repeats the test.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - span (um)
   * - clock
     - ``clk``
     - west
     - M4
     - 268.92, level with the trunk in the row channel
   * - pilot intake
     - ``pilot_*``
     - west
     - M4
     - 67.4 to 81.3, in a region of 54.5 to 82.4
   * - symbol data and core reset
     - ``data_*``, ``rst_n``
     - west
     - M4
     - 99.7 to 119.8, in a region of 82.4 to 119.8
   * - demapper
     - ``dmp_*``
     - east
     - M4
     - 107.0 to 119.8, in a region of 87.6 to 119.8
   * - register port, test
     - ``reg_*``, ``scan_*``, ``test_mode``
     - north
     - M5
     - 179.8 to 275.1, centred on the channel between the upper lanes

The west pins stand beside the intake and fetch regions, which lie at the
band's top, towards the lanes' pins. Their span reaches 30 um below the
lower of the two regions, since 356 pins at two M4 tracks each need about
34 um, and the pilot pins take the lower share that their port count
gives. The demapper pins stand beside the merge region, from its lower
edge to the band's top. The spans are the regions given to the pin placer,
which puts the pins nearest their logic. The north span
is centred on the channel between the upper lanes, which leads down to the
band. The top level's signals route on M2 to M7. They cross a lane on M6,
between its supply straps, and on M7, and the tracker on M7 only.

Power grid
----------

The mesh is on M8 and M9 over the whole die and is fed from the chip's bumps.
Each bump is a 16 um pad on an M9 strap of its own net. VDD straps stand at
x = 8 + 50 i and VSS straps halfway between, so each rail's straps and pads
are on a 50 um pitch, and the VSS rows stand 25 um above the VDD rows. The
offset (8, 8) um is chosen on a 1 um grid so that every lane's pilot-store
group holds the most whole pads of each rail. The group lies at
(1.08, 49.68) to (111.22, 133.68) um in the lane, and each of the four holds at
least two whole pads of each rail. The die carries 81 VDD and 72 VSS pads.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - where
   * - M1, M2
     - 0.018
     - 0.54
     - rows of the top level
   * - M5
     - 0.12
     - 2.7
     - top level's rows
   * - M6
     - 0.288
     - 10.8
     - top level's rows
   * - M7
     - 0.544
     - 10.8
     - top level's rows and over the lanes
   * - M8
     - 1.6
     - 6.25
     - whole die
   * - M9
     - 1.6
     - 10
     - whole die, a pair under each pad and four between

The lanes' supply pins are on M6. The M7 straps that cross them join them by
V6 arrays and reach M8 by V7. The tracker's pins are on M7, under the M8
straps, which join them by V7. The M6 to M7 vias take a cut pitch of
0.078 um and the M8 to M9 vias 0.114 um, because pdngen's default arrays
break the cut spacing rules. The power stage stops unless every pad lies on
an M9 strap of its net. For sign-off, ``bumps.toml`` gives each pad as five
points along its strap, 4 um apart.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 2.7% for the top level and 0.3% inside each partition (2.5% and 0.5% before the plan's revision after the first full pass). An
estimate with OpenROAD's own analysis (one source point per bump on a 50 um
grid, M8 and M9 at 8.4e-3 and 8.9e-3 ohm/um) read 2.16% on VDD and 2.10% on
VSS. It assumed 40 mW per lane and 30 mW for the tracker, and the top
level's cells at default activity, 204 mW in all. The worst points are the
east lanes' pins. This is an estimate. Sign-off's ``ir``, which takes the
workload's power and the pads' five points, then read 4.95% on VDD and
5.00% on VSS on a mesh with M8 pairs every 12.5 um and one M9 pair a pad
pitch, worst between the pads under lane 0 (``runs/signoff_birjand_eq.txt``).
M8 and M9 may be at most 2 um wide, so the mesh now takes its width from the
pitch, with twice the M8 and five times the M9 straps.

On that mesh sign-off read 3.52% on VDD and 3.53% on VSS in the first pass
(``runs/birjand_eq_route5.rst``), worst at the top level's own cells at
(83, 182) um, in the band's top row under lane 0, where repair had placed
a dense run of buffers. The path from a bump to those cells is M9, M8, the
M7 and M6 straps of the top level's rows, M5, and the M1 and M2 rails. The
rails are 18 nm wide, about 28 ohm per um for the M1 and M2 pair, and the
top level's M5 pairs stood 10.8 um apart, so a cell could be 5.4 um of rail
from the nearest via stack down from M5. The partitions have M5 pairs every
2.7 um. The top level's rows now have them at 2.7 um as well, which cuts
the longest rail run to 1.35 um and gives four times the via stacks. M6 and
M7 keep their pitch of 10.8 um, since they carry the band's west-east and
the lanes' north-south traffic.

An estimate with OpenROAD's ``analyze_power_grid`` on the placed database
takes each pad as five points along its M9 strap, M8 and M9 at 8.4e-3 and
8.9e-3 ohm/um, 47.4 mW for each lane and 19.8 mW for the tracker (the
workload's figures from sign-off's power run) and the top level's cells at
the default activity, 224 mW in all. It is an estimate: the power of the
top level's cells is not the workload's, and a partition's power enters at
one point.

.. list-table::
   :header-rows: 1

   * - layout, VDD
     - worst drop
     - worst drop at a top-level cell
   * - first pass, placed (456 x 476 um, M5 pairs at 10.8 um)
     - 1.36%
     - 1.01%, at (286.2, 182.3) um, the band's top row under lane 1
   * - this outline, placed, M5 pairs at 10.8 um
     - 1.37%
     - 1.11%, at (429.0, 264.9) um, a merge buffer in the channel between the lane rows
   * - this outline, placed, M5 pairs at 2.7 um
     - 1.37%
     - 0.40%, at (35.0, 102.3) um, the intake's clock gates

The worst drop in all three is at the lanes' single points of power, so
the partitions' own grids, not the top level's rows, set it in this
estimate. At the top level's own cells the denser M5 cuts the worst drop
from 1.11% to 0.40% on the same placement, and the mean from 0.22% to
0.10%. The estimate reads about a third of sign-off's figure at the top
level's cells on the first pass, and sign-off's ``ir`` has not been run on
this outline.

Clock tree
----------

One tree from ``clk`` reaches every flop and memory clock pin in the die.
The pin is on the west edge at the row channel, 268.92 um up, so the trunk
never meets the keep-out. ``flow/birjand_eq/cts.tcl`` places the trunk and
its branches by coordinates taken from the packing (``clock_root``, the lane
boxes and the channels) and finds every sink by query: the partitions' clock
pins by their master, the top level's registers as the rest of the clock
net. The trunk runs east along the row channel and down the channel between
the lower lanes to a root buffer at (227.448, 200.070) um, midway in height
between the lower and upper lanes' clock pins. Every branch starts with a
driver at the root.

.. list-table::
   :header-rows: 1

   * - part
     - path
     - buffers
   * - trunk
     - pin to root, 295 um
     - 3, and the root buffer
   * - lane branch, four alike
     - root to 3.5 um below the pin, 188 um, then up to the pin
     - 3
   * - tracker branch
     - root to 3.5 um above the pin on the tracker's north edge, 90 um
     - 2
   * - register group branch
     - root to the centre of the group, by the channels
     - 1 to 5
   * - register group tree
     - ``clock_tree_synthesis -clk_nets`` below the branch's last buffer
     - builder's
   * - ``reg_clk``
     - ``clock_tree_synthesis -clk_nets`` from its pin
     - builder's

Trunk and branch buffers are ``BUFx16f_ASAP7_75t_SL``, one at most every
100 um. Of BUFx12, BUFx16f and BUFx24 in LVT and SLVT at spacings of 60 to
160 um, this reached the lane pins first at SS, 39 ps ahead of the same
tree in LVT. The eight clock gates of the intake FIFO and every gated net are
listed for the builder, which otherwise leaves the gated registers
unbuffered. The top level's registers lie in five groups (the band west and
east of the tracker, the channel over the tracker, the channel between the
lower lanes, and the channel between the lane rows). One tree over all of
them left the channel registers up to 200 ps behind the band's, as the
builder's branches run around the lanes, so each group has its own branch
and tree.

The target arrival follows from the one-sided skew of the plan. Let
:math:`A_p` be the arrival at partition p's clock pin and :math:`I_p` its
insertion, which the partition's timing view gives as a minimum and a
maximum clock tree path. Its registers are clocked at :math:`A_p + I_p`. A
top-level register that launches into the partition must be clocked no
earlier than the partition's input registers, :math:`T \ge A_p + I_p`, and
one that captures from it no later than its output registers,
:math:`T \le A_p + I_p`. The broadcast, merge, status and credit registers
do both, between every partition, so both bounds hold only at

.. math::

   T = A_\mathrm{lane} + I_\mathrm{lane} = A_\mathrm{tracker} + I_\mathrm{tracker},

with the mean insertion of the partition's flops standing for :math:`I_p`.
It is read from the clock report of the database that the view was written
from (``final_clock.txt`` for the routed views, ``8_cts_clock.txt`` for the
early ones), and the stage stops when that report or its flop row is
missing. The midpoint of the view's minimum and maximum clock tree path,
used before, was about 11 ps early, because the memories set the minimum.
Each partition clocks its input registers 5 to 20 ps before its flop mean
and its output registers 0 to 15 ps after it (Clock tree in the
partitions' implementation), so a top register at :math:`T` launches into
inputs that are clocked earlier and captures from outputs that are clocked
later, and the margin for the rest of a partition's spread comes from the
clock-to-output delay and the wire. No partition is padded to another's
insertion. The clock stage measures, at SS, the lanes' mean of
:math:`A_p + I_p`, the tracker's, and the mean arrival of each register
group, takes the latest as the target and pads every other branch with
``BUFx4_ASAP7_75t_L`` buffers at the root, ahead of its driver, so the
top level's branches take up the difference between the partitions.
The pads spread out when legalized, so the padding goes in rounds, each
legalized before it is measured.

``make -f flow/birjand_eq/rules.mk TOP_STAGES=1 build/birjand_eq/reports/clock_tree.txt``
writes the clock report, one OpenROAD session per corner: the arrival at
each partition clock pin, the partition registers' range from the view, the
top level's registers by group and the flat insertion and skew.

The partitions' views so far come from their placed databases with an
ideal clock. Their clock pins load 2.0 pF (lane) and 3.0 pF (tracker), which
puts the pins' arrival at about 1.2 and 1.6 ns, and their clock tree paths
run from 0 to 312 ps. On these
views the clock stage stops by design: the target became 1,729 ps, and the
first round of padding wanted 285 pads, beyond the limit of 200.

The figures below are from a run on the first pass's outline, on copies of those views in which the
clock pin loads 5 fF, the clock tree paths are 260 to 300 ps at SS and 150
to 175 ps at FF for the lane (235 to 275 and 135 to 160 for the tracker),
and every arc is moved by the midpoint, as a routed view would have it.
They are estimates from placement parasitics and must be measured again on
the routed views.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - lane clock pins
     - 307.1 to 312.9 ps
     - 241.9 to 247.1 ps
   * - tracker clock pin
     - 332.8 ps
     - 245.0 ps
   * - partition registers, from the views
     - 567 to 613 ps
     - 380 to 422 ps
   * - top-level registers on ``clk``, min / mean / max
     - 552.0 / 571.4 / 611.0 ps
     - 379.0 / 411.5 / 451.2 ps
   * - ``reg_clk`` registers
     - 138.2 to 172.3 ps
     - 82.9 to 112.8 ps
   * - insertion to any ``clk`` sink
     - 612.9 ps, limit 595 ps
     - 451.2 ps
   * - flat skew on ``clk``
     - 60.9 ps
     - 72.2 ps, limit 100 ps
   * - padding
     - 31 pads in three rounds, branches within 606 to 618 ps (late arrival)
     -

The clock budget (Clock tree in the partitions' implementation) gives the
trunk and a branch 215 ps at SS to a partition's clock pin. The trunk and a
lane branch take 310 ps at SS against it on placement estimates and 193 to
241 ps after routing (``birjand_eq_route5``).
The path is 483 um, and with the clock wire estimated on M5 each 100 um
stage takes 55 to 60 ps. With a partition insertion of about 300 ps the
insertion limit of 595 ps is missed by about 20 ps. The tracker's branch
and the register groups were padded at SS, and at FF the register groups
spread from 381 to 419 ps in their means, 38 ps. Hold repair after the tree
reached its cap of 10% of the cells (2,882 buffers) with about 210 endpoints still
failing by up to 21 ps, nearly all at the pilot and data input registers:
their budgets count from a reference register in another group, with no
common clock path after the root to take back the 5% derates.

Routing
-------

``flow/birjand_eq/grt.tcl`` routes globally on M2 to M7 with the layer
adjustment of the partitions' flow, repairs setup and hold (at most 5% hold
buffers) on the parasitics of those routes and routes every net again.
``route.tcl`` routes in detail, up to 16 passes. ``eco.tcl`` then repairs
hold on the routed database against the partitions' routed views, at SS and
FF with extracted parasitics, keeping the level's hold buffers under 9.5% of
its cell area. Only the new buffers move when legalized, the nets on them
are routed again, and a pin that the router then finds without access
(DRT-1231) has its net's wires removed and routed again as well.
``final.tcl`` fills,
extracts with ``rcx_patterns.rules`` after giving M8 and M9 the rules'
resistance (8.4e-3 and 8.9e-3), and writes ``final.odb``, ``.def``, ``.v``,
``.spef`` and ``.sdc``, and the ``final.gds`` target merges the partitions'
own GDS. The database and DEF are written before extraction, which
reorders the routed wires and drops the router's patches.

The partitions' abstracts obstruct every layer below their supply pin
layer, M1 to M5 over a lane and M1 to M6 over the tracker, so the top level
crosses a lane on M6 and M7 and the tracker on M7 only. Global route takes
about half of a layer's capacity away over a partition's own obstruction
of the layer below, and none over an obstruction of the top level
(``runs/top_hub.rst``), so the top level reads the lane through a routing
view that ``scripts/routing_view.py`` writes without its M5 obstruction
(``build/birjand_eq/views/``) and the floorplan stage puts an M5
obstruction of its own over each lane, from the top of its pins to its
north edge. The hand-off abstract keeps its obstruction. The obstructions are
clipped to the die: ``write_abstract_lef`` draws them over the bounding box,
which the clock pin's 0.2 um overhang extends, and they then covered the
edge pins on that side (DRT-0073 on ``u_tracker/cfg_freeze``).

With an 11.3 um channel over the square tracker, global routing left
105,937 overflow after one round. With a 30 um channel it left 1,305 on M3,
all of it five nets from the tracker's south pins straight through the
tracker (``runs/birjand_eq_route4.rst``). The present outline has an
11.88 um channel over a wider, lower tracker, with the broadcast and merge
regions east of it, and has not been routed. Global routing takes the tracker
as blocked up to M7, its supply pins' layer, so a net with a pin under the
tracker and one north of it has no path within its bounding box. The band
under the tracker therefore holds no rows and no cells: the south pins are
buffered at the tracker's corners (Placement), and every legalization first
moves cells that repair put there to the band's nearer end. Global routing
then ends without overflow.

Constraints
-----------

``func.sdc`` and ``shift.sdc`` are in ps and fF. Both clocks take 30 ps of
setup and 10 ps of hold uncertainty, and every cell and net is derated by 5%
early and late. Inputs are driven by a BUFx4 and outputs load 4 fF. Port
budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), with minimum delays of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``pilot_*``
     - clk, 1017.25 ps
     - 460
     - 460
   * - ``data_*``
     - clk
     - 510
     - 510
   * - ``dmp_*``
     - clk
     -
     - 410
   * - ``reg_*``
     - reg_clk, 4069 ps
     - 1800
     - 1800
   * - ``scan_*`` (chain 1 on reg_clk)
     - clk
     - 0
     - 0
   * - every port in ``shift``
     - both at 5000 ps
     - 2500
     - 2500

The exceptions, each with its reason in the file:

* ``test_mode`` is held at 0 in the functional mode and at 1 in shift.
* ``scan_en`` is held at 0 in sign-off's functional mode. The flow leaves
  it free so that the shift paths get hold repair, and takes its setup out,
  since it switches only between shift and capture. In ``shift`` it is not
  held at any level: it takes the input budget of the other pins (2500 ps at
  the top level, 3200 ps at a partition's pin), so that its fall from shift
  to capture is timed at the shift clock.
* The resets are asynchronous at the pins. Each is referred to its own
  clock, its release is bounded by one core period with
  ``set_max_delay -ignore_clock_latency``, and it has no hold check.
* The register port's crossing is bounded by one core period in each
  direction with ``set_max_delay -ignore_clock_latency`` and has no hold
  check (``set_false_path -hold``), without clock groups. The held address,
  data and read registers stay stable from request to acknowledge, and the
  synchronized request or acknowledge arrives at least one core cycle after
  them.
* In shift the resets are held released, and the crossing keeps a bound of
  one shift period.

The crossings for sign-off's check are those of the top level's chapter:
the two resets into their synchronizers, the request, acknowledge, request
echo and core-up flag through two-flop synchronizers, the holding registers
and the read data as qualified by the synchronized request and acknowledge,
and ``test_mode`` as static.

Placement
---------

The placement stage swaps every DFFHQN for the SDFH of its drive by an odb
script (the reset synchronizers' DFFASRHQN have no scan twin and are
bypassed in test mode), places at a target density of 0.55 with timing-driven
global placement, and stitches the two chains along a Hilbert curve
over the die: chain 0 through the 3,884 flops on ``clk`` and chain 1
through the 72 on ``reg_clk``, neither ending on a synchronizer's first
stage. It then buffers the ports, gives ``scan_en`` and ``test_mode`` a
two-level buffer tree (one buffer per 20 um bin of loads, one per 100 um bin
of those buffers) in place of the chain that placement's repair hangs on
them, repairs slew and capacitance with gain buffering, repairs setup and
legalizes. Timing is at SS with ideal clocks.

The tracker's reset and test pins (``rst_n``, ``scan_en``, ``test_mode``,
``scan_in``, ``scan_out``) are on its south edge, facing the die's edge
across a band of 6.48 um. Global routing treats the tracker as blocked up
to M7, so a net from such a pin to the logic north of the tracker has no
legal path over it, and five of them were routed through it on M3
(``runs/birjand_eq_route4.rst``). Each of these pins therefore gets a
buffer in the band at the tracker's west or east corner, whichever is
nearer the rest of its net, and the net between pin and buffer is held
from repair.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - cell area (um2)
   * - synthesis
     -
     -
     -
     - 12,243
     - 1,780
   * - global placement
     - -353.6
     - -1,131.4
     - -9.9
     -
     -
   * - detailed placement
     - +9.7
     - 0
     - +10.7
     - 15,325
     - 3,027

The figures are from run ``birjand_eq_outline`` on the lane's routed view
and a tracker view with the new outline's LEF and the routed square
tracker's timing (``runs/birjand_eq_outline.rst``). The target for this
stage is a WNS no worse than -51 ps. The worst paths are the tracker's
chain output ``scan_out[21]`` to its north pin (+9.7 ps) and ``dmp_valid``,
which is gated after its register by the core-up flag (+11.2 ps). Inside
the merge the worst path, ``order_lane[0]`` through its fan-out buffers to
``dmp_data[103]``, has +196.9 ps with ideal clocks (+175.5 ps on the first
pass's placement, which then failed by 87.4 ps after routing, from 107 ps
of clock skew and a 272 ps wire).

After placement the top level holds 15,325 cells and 10,703 taps and end
caps at 76.2% utilization of the core, partitions included. The logic
regions are planning figures and not fences, and the placer follows the
connections:

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - cells inside (um2, share of the box)
     - module's cells inside the box
     - module's centroid (um)
   * - intake
     - 70.6 x 35.3 at (0.0, 84.5)
     - 783, 31%
     - 45% of 919 um2
     - (25.8, 85.3)
   * - fetch
     - 38.6 x 19.3 at (70.6, 100.5)
     - 12, 2%
     - 3% of 303 um2
     - (38.0, 112.3)
   * - broadcast
     - 26.4 x 52.8 at (392.2, 67.1)
     - 151, 11%
     - 25% of 474 um2
     - (387.2, 91.6)
   * - merge
     - 32.2 x 32.2 at (420.5, 87.6)
     - 73, 7%
     - 13% of 540 um2
     - (346.2, 187.4)
   * - register
     - 22.1 x 15.7 at (110.0, 104.2)
     - 1, 0%
     - 0% of 125 um2
     - (222.0, 227.8)

The fetch logic stands with the intake by the west pins, the broadcast
against the tracker's east edge, and the merge's input registers by each
lane's result pins, two of them in the channel between the lane rows, so
its centroid falls between the rows. The register logic stands in the
channel between the lanes that leads to the north pins.

The level's placement check (``flow/birjand_eq/check.tcl``) passed:
constraints, the five partitions, the keep-out and the supplies. The CI
layout check fails on two targets that describe the first pass's outline
(Open items) and passes every item once they are changed.

Partition budgets and stage counts
----------------------------------

Each partition is closed against its own SDC, whose input and output delays
are counted from the partition's mean clock arrival. ``make budgets``
(``scripts/budgets.py``) checks that one budget holds in all four lane
positions and for the tracker. It reads each partition's budgets as
OpenSTA reads its SDC, and then times the flat design with extracted
parasitics in both modes at SS and FF, in the sessions of flat timing. For
every port bit it turns the flat arrival at the partition's first cells (an
input) or the flat required time at its driver (an output) into the delay
that the partition sees, counted from the partition's own mean clock
arrival in the flat design, and holds it against the ``-max`` and ``-min``
of the budget. It fails on a figure outside its budget and on any file,
session or line that it cannot read. A copy of the lane's functional SDC
with a budget of 450 ps gave 349 further misses, as expected.

The run on the final databases of ``birjand_eq_route5``, ``eq_lane_route3``
and the rebuilt tracker (``runs/budgets_route5.txt``) found every setup
figure within its budget except these:

.. list-table::
   :header-rows: 1

   * - port
     - budget (ps)
     - worst seen (ps)
     - cause
   * - lane 3 ``pil_data[19]``, func SS
     - 650
     - 674.1
     - not yet traced
   * - tracker ``scan_out``, func SS
     - 650
     - 807.1
     - not yet traced
   * - ``scan_en`` at lanes 0, 1, 2 and the tracker, shift SS
     - 3200
     - 4212.4 (lane 0)
     - the top level's buffer chain, about 1.7 ns

The hold figures of the outputs miss their ``-min`` of 0 by up to 42.8 ps
(``res_data`` of lanes 0 and 2 at SS, ``bc_coef`` and ``cov_data`` of the
tracker at FF): the top level's capture registers are clocked later than
the partitions' mean, which the budget does not allow for. Inputs miss
their ``-min`` by at most 9.3 ps (lane 1 ``pil_valid`` at FF). Flat,
``scan_en`` has a setup slack of -3051.9 ps at SS and -2871.3 ps at FF in
the shift mode, and a hold slack of at least +323.4 ps.

``make stage-count`` (``scripts/stage_count.py``) counts the register
stages of the broadcast and the merge on the final netlists of every level,
or on the synthesized netlist of a level whose final netlist is missing, and
names which. It follows functional pins only (no scan or asynchronous set
and reset pins) and fails on more than 4 cycles and on any statement,
module or cell that it cannot read. Inside the partitions it checks that
every tracker ``bc_*`` output and every lane ``res_*`` output is driven from
registers alone, and that every lane ``bc_*`` input is captured by a
register, which adds one cycle to the broadcast.

.. list-table::
   :header-rows: 1

   * - path
     - top-level registers
     - cycles
   * - tracker ``bc_*`` to each lane's ``bc_*``, then its input register
     - 2 on every path
     - 3
   * - each lane's ``res_data`` to ``dmp_data``
     - 2 on every path
     - 2
   * - each lane's ``res_valid`` to ``dmp_*``
     - 2 or 3 at the least
     - 3

Paths from ``res_valid`` pass the merge's order state, a loop of several
registers, so their count is the least number of registers between the two
pins. A copy of the top-level netlist with two flops in series on lane 2's
``bc_valid`` made the check fail at 5 cycles (``runs/stage_count_route5.txt``
holds the run on the final netlists).

Open items
----------

* The partitions' abstracts are written with every occupied layer bloated,
  so the lanes obstruct M6 and the tracker M7, although those layers carry
  only their supply pins. The plan routes the top level over the lanes on M6
  and M7. Global routing has not been run to show the cost.
* Sign-off needs a typical view of each partition, which the partitions'
  abstract target does not write yet.
* Chain 0 holds 3,884 flops, more than any partition chain, so it sets the
  shift time. The interface fixes two chains at the top level.
* ``dmp_valid`` is gated after its register, which the interface does not
  list as an exception to registered outputs, and it is the worst path.
* ``scan_en`` misses its shift-mode budget at every level (see the
  partition budgets above). Alone with its shift SDC and parasitics, the
  final lane has a setup slack of -834.3 ps from ``scan_en`` at SS and the
  tracker -1267.1 ps, because each partition's own fan-out of ``scan_en``
  is still a chain of buffers. The top level's tree was placed but not
  routed: at placement, with estimated parasitics, ``scan_en`` reaches the
  partitions' pins 492 to 696 ps after the top pin (299 to 1579 ps with the
  chain), and the worst slew on ``test_mode`` is 320.5 ps (622.5 ps at the
  tracker's south buffer before), against a limit of 320 ps.
* The soft blocks of the packing are estimates and are not fences; the
  placed cells follow them only in part (Placement). On the present
  outline the clock stage, routing, sign-off's IR analysis and flat timing
  have not run.
* The CI layout targets in ``flow/birjand_eq/targets.json`` follow the
  present outline: utilization 0.73 to 0.80 with the partitions counted
  (0.762 placed). The check reads the clock pin's place (within 1.08 um of
  ``clock_pin_y``) and the keep-out from the floorplan file, so both follow
  the packing.
