birjand_eq_outline
==================

A new outline for the top level, from a reshaped tracker and a new
packing, taken through the tracker's placement and the top level's
floorplan, power grid and placement, three threads a run.

Cause
-----

The first pass's die was 456.192 x 476.280 um (217,275 um2) against the goal
of at most 200,000 um2. The square tracker (149.47 x 149.04 um) and the
30 um channel over it made the south band 185 um tall, where the keep-out
needs 126 um, and the channel broke the rule of plain channels of at most
12 um. The packing also left the merge in a 13 um strip against the
tracker, 100 um from the demapper pins. Its fan-out net was routed as a
272 ps wire, and setup failed by 87.4 ps there. Static IR drop was 3.52%
on VDD against 2.7%, worst at the top level's cells in the band's top row
(``runs/birjand_eq_route5.rst``).

Fix
---

The tracker's aspect ratio is 0.51, so the present netlist gives a die of
208.22 x 107.46 um that fits under the lanes with the 12 um channel, and
the keep-out sets the band. Its pilot pins take the lower half of the west
edge, which the intake reaches under the keep-out. The packer drops the
30 um channel and penalizes any channel over 12 um and any band taller
than the keep-out or the tracker needs. Its logic regions are sized from
their modules' synthesized area, kept between aspect ratios 1/2 and 2, and
each moves within its slack in the constraint graphs to the weighted
median of its connections, which follow the data flow. The floorplan puts
the west pins beside the intake and fetch regions and the demapper pins
beside the merge. The top level's rows get M5 pairs every 2.7 um instead
of 10.8 um, as the partitions have.

.. code-block:: text

   die 456.192 x 417.420 um, 190424 um2, aspect 1.093
   lane channels lower 11.664, upper 11.664, west 11.880, east 11.880, tracker-lane0 11.880, tracker-lane1 11.880 um
   band 125.820 um tall, set by the keep-out; the keep-out sets it for a tracker up to 108.000 um tall (now 107.460), and the die reaches 200000 um2 with a tracker 128.992 um tall

Two earlier settings were dropped. An aspect ratio of 0.45 gave a tracker
of 221.62 x 100.98 um that would keep the band at 126 um up to the locked
ceiling of 84,000 cells, but it stands 12 um below the lanes and 13 um
above the die edge, where the CI layout target allows 6 um. The first
packer runs without the band penalty stacked the register and broadcast
regions above the keep-out and the tracker, for a band of 144 to 152 um
(die 198,923 to 202,248 um2), since the bus length pulled them towards the
lanes.

The top level ran on the lane's routed view and, for the tracker, a LEF
written by ``flow/common/abstract.tcl`` from the new tracker's power-grid
database (its 654 pins match the placed tracker's) with the timing of the
routed square tracker. Timing at the tracker's boundary is therefore an
estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this run
   * - die
     - 456.192 x 476.280 um, 217,275 um2
     - 456.192 x 417.420 um, 190,424 um2
   * - channel over the tracker
     - 29.43 um
     - 11.88 um
   * - tracker die
     - 149.47 x 149.04 um
     - 208.22 x 107.46 um
   * - tracker placement, setup / TNS / hold (ps)
     - -8.7 / -42.8 / -11.9
     - -46.4 / -1,189.8 / -11.9
   * - top level global placement, setup / hold (ps)
     - -334.2 / -9.9
     - -353.6 / -9.9
   * - top level placement, setup / hold (ps)
     - +18.5 / +11.0
     - +9.7 / +10.7
   * - merge, worst internal setup at placement (ps)
     - +175.5
     - +196.9
   * - top level cells, core utilization with partitions
     - 15,318, 69.4%
     - 15,325, 76.2%
   * - IR estimate on VDD, worst at a top-level cell
     - 1.01%
     - 0.40% (1.11% with M5 pairs at 10.8 um)

The tracker's placement lost 38 ps on the wider outline: its worst path is
inside the engine (``u_engine/s1_multiplier``). It is within the stage's
target of -51 ps, and repair follows in later stages, which were not run.

The IR figures are from OpenROAD's ``analyze_power_grid`` on the placed
databases, with the workload's partition powers from sign-off's power run
and the top level's cells at default activity (details in the top level's
chapter, Power grid). The same placement with the old M5 pitch, run in a
scratch folder, read 1.11% at its worst top-level cell (a merge buffer in
the channel between the lane rows) against 0.40% with the new pitch, so
the via stacks down to the rails, not the outline, make the difference.
The worst point of the whole grid, 1.36% to 1.37% in all three, is at the
lanes' single points of power. These are estimates, about a third of
sign-off's 3.52% on the first pass, and sign-off's ``ir`` was not run on
this outline.

.. code-block:: text

   first pass, M5 at 10.8 um   worst top cell place9465 (286.2, 182.25)        1.01%
   outline, M5 at 10.8 um      worst top cell u_merge/place8566 (429.0, 264.9)  1.11%
   outline, M5 at 2.7 um       worst top cell u_intake/.../u_icg (35.0, 102.3)  0.40%

Not run or not checked
----------------------

- The clock tree, global and detailed routing, sign-off and flat timing on
  this outline. The channel over the tracker is now 11.88 um, and the
  band's west-east traffic that the 30 um channel carried has not been
  routed.
- The logic regions are not fences. The placed cells stand in them only in
  part (fetch 3%, merge 13%, register 0% of their cells), mainly because
  the placer follows each lane's pins.
- The soft clock reservations hold 17, 22 and 4 cells after placement
  (2, 12 and 1 before), which the clock stage needs nearly empty.
- ``flow/birjand_eq/check.tcl`` passed on the placed top level
  (constraints, five partitions, keep-out, supplies).
  ``scripts/check_layout.py`` passes on the placed lane and the placed
  tracker. On the placed top level it fails, as the targets in
  ``flow/birjand_eq/targets.json`` describe the first pass's outline:
  utilization 0.762 against at most 0.72, and then the clock pin at 0.644
  of the west edge against 0.688. With those two figures changed in a copy
  of the targets it passes every item.
- The packer was not run on the tracker's placed LEF, which has the same
  outline and pins as the one it read.
