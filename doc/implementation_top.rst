Top level implementation
========================

The top level ``birjand_eq`` places the four lanes and the tracker as hard
macros, with the keep-out for the thermal sensor and process monitor as a
fixed block, and fills the rest of the south band with its own logic.

Packing
-------

``scripts/pack_floorplan.py`` derives the floorplan with the sequence-pair
method of Murata, Fujiyoshi, Nakatake and Kajitani, packing by longest paths
in the horizontal and vertical constraint graphs (the constraint-graph
reference, sections on the horizontal and vertical graphs and their longest
paths). The blocks are the four lanes and the tracker at their placed sizes
(read from their abstracts), the keep-out, and soft blocks for the top level's
pin registers, intake, broadcast launch, merge and register port. An
annealing over sequence pairs from eight seeds keeps the lanes in a 2 x 2
array in orientation R0 and the channels at most 12 um wide. The script writes
``flow/birjand_eq/floorplan_blocks.tcl`` and the bump list
``flow/birjand_eq/bumps.toml``, both marked as generated.

On the partitions placed at commit 1a325a9 (lane 216.0 x 136.6 um, tracker
149.5 x 149.0 um) the packing gives the following (run ``birjand_eq_place``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 456.2 x 458.5 um, aspect 1.005
   * - partitions
     - 140,317 um2 (67.1% of the die)
   * - keep-out
     - x 132.1 to 172.1 um, y 80 to 120 um
   * - lanes
     - lower row at y 166.9 um, upper row at y 315.4 um, columns at x 5.6 and 233.3 um
   * - tracker
     - x 178.0 to 327.5 um, y 6.5 to 155.5 um
   * - channels
     - 11.7 um between lane rows, 11.9 um between lane columns, 11.3 um above the tracker

The die grew from the plan's first cut of 368 x 372 um, because both
partitions came out larger than planned (see the run records on the lane's
engine count and the tracker's size).

Pins
----

The pilot and data interfaces and ``clk`` are on the west edge, ``clk`` at the
channel between the two lane rows. The demapper outputs are on the east edge.
The register port, ``reg_clk``, ``reg_rst_n`` and the test pins are on the
north edge. Signals route on M1 to M7; the keep-out carries a placement
blockage and routing blockages on M1 to M7.

Power grid
----------

The mesh is on M8 and M9 over the whole die. The M9 straps lie under the bump
pads, which are modelled as 16 um footprints, each rail on a 50 um pitch, and
``power.sources`` lists five feed points along each pad's strap. The top
level's own rows get M1 and M2 rails and M5 to M7 straps. The lanes' supply
pins are on M6 and the tracker's on M7, reached from the mesh by stacked vias
through macro grids. The V6 and V8 via arrays carry explicit cut pitches
(0.078 and 0.114 um) to keep the cut spacing rules. IR drop has not been
analysed on this grid yet; the top level's share is 2.5%.

Clocking
--------

The clock trunk is not built yet. The placement reserves its path: from the
``clk`` pin on the west edge along the channel between the lane rows to a
root in the vertical channel between the lanes, midway between the upper and
lower lanes' clock pins. The tree, its padding of the tracker's branch to the
lanes' insertion delay, and the clock report per partition and macro class
are the next stage.

Timing
------

Placed at SS with 5% OCV and 30 ps setup uncertainty, ideal clocks, and the
partitions' Liberty views written from their placed databases before their
clock trees (so the figures are estimates), the worst setup slack is
+18.5 ps and the worst hold slack +11.0 ps (run ``birjand_eq_place``).
