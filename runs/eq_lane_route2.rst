eq_lane_route2
==============

The lane's second floorplan, from the same synthesized netlist as
``eq_lane_route`` (no synthesis rerun), at 4 threads. Die, pins, supply
straps, routing layers and scan ports are unchanged.

Cause
-----

The memories block M1 to M4, and the only layer over them is M5, which
runs north to south. In the first floorplan the six memories stood in one
row on the north edge with three channels of 35 um between them, each
84 um deep and open only at its south end. The placer saw wire length, not
detours, and spread the update engine over the third channel and the south
of the second one. A net of its writeback (``net5633``, 28 pins) had 27 pins
near x 155 um and one at x 115 um, on the other side of the column of pilot
store 3 and the exponent store, so its route went down the channel, along
the band under the memories and up again. Long nets on M2 and M3 (46 and
36 ohm/um) turned that into wire delay:

.. code-block:: text

   11  34.2  65.7   51.0 1177.6 v .../g_engine[0].u_writeback/place3998/Y (BUFx5_ASAP7_75t_L)
    1   1.2  29.7  154.6 1332.2 v .../g_engine[0].u_writeback/_2558_/Y (OA211x2_ASAP7_75t_SL)

The lane's total routing demand was only 27%, so a lower layer reserve
hid the problem without curing it.

Fix
---

The pilot stores keep their pairs, pilot stores 0 and 1 and pilot stores 2
and 3, but their channels are cut to 21.6 um, which is what the pins of two
memories (534 signals) need on M3 and M5 at 70% of the tracks left after
the reserve and the M5 straps. The exponent store stays back to back with
pilot store 3 and the covariance store stays in the north-east corner, so
the width saved goes to the middle of the lane, which is now 62 um wide
between the two and open to the south band. The update engine is placed
there in one piece, next to the covariance store that it reads.

Both floorplans were first judged by a global route of the detailed
placement (ideal clock, stock reserve, 30 extra iterations):

.. list-table::
   :header-rows: 1

   * - floorplan
     - WNS placement (ps)
     - WNS global routes (ps)
     - TNS global routes (ps)
     - overflow
     - wire length (mm)
   * - one row, three 35 um channels
     - -14.7
     - -461.0
     - -177,417
     - 0
     - 490
   * - pilot channels 21.6 um, 62 um middle
     - -33.0
     - -146.8
     - -3,250
     - 0
     - 456

The update engine's worst path went from -461 to -71 ps. The new worst
paths carry the reset and pointer updates up the second pilot channel to
the memories' address pins, which are at the north end of each memory in
R0: a buffer tree that repair against the routes should split.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - first floorplan
     - this floorplan
   * - repair, setup WNS
     - -14.0
     - -36.5
   * - detailed placement, setup / hold
     - -14.7 / -13.2
     - -33.0 / -12.7
   * - clock tree, setup / hold
     - -37.4 / +4.8
     - -63.0 / +4.9
   * - hold buffers at the tree
     - 6,224
     - 5,911
   * - global route, reserve
     - 0.10 (0.25 not converged)
     - 0.25 / 0.15
   * - global route overflow
     - 0
     - 34 in 22 gcells / 0 in 3 min 31 s
   * - setup / hold against the routes, before repair
     - -451.6 / -83.0
     - -125.0 / -155.4 / -240.7 / -25.7
   * - after design-rule repair
     - not recorded
     - stalled / -99.6
   * - after timing repair
     - not run
     - not reached / -99.5 / +4.0
   * - detailed route
     - 24,152 after the first iteration, 735 after 6
     - 13,386 at 70% of the first iteration, stopped

The clock tree builds as before: flops at 302 to 375 ps (mean 333),
memories at 249 to 272 ps with leads of 34 to 70 ps at SS.

At the stock reserve of 0.25 the global route after the tree kept 34 gcells
of overflow, all within 5 um of the south edge between x 88 and 124 um,
where the clock pin and its pad buffers stand in the densest run of pins
(``dat_`` and ``bc_``). Design-rule repair against those routes then made
no progress in 33 minutes and was stopped. The lane now routes globally
with a reserve of 0.15.

The global route at 0.15 converged without overflow. Design-rule repair
split 172 nets with slew violations and took setup from -240.7 to -99.6 ps,
within 37 ps of the tree's estimate of -63.0 ps. Timing repair stopped at
-99.5 ps on ``g_engine[0].u_cmac/out_re[35]``, the same path that the tree's
estimate already misses, and hold repair left +4.0 ps with 9 buffers.

Not run or not checked
----------------------

Detailed routing started from this global route at 4 threads (pin access
8 min 19 s) and was stopped 30 minutes into its first iteration, so there is
no routed database, fill, extraction, GDS or sign-off from this floorplan.
Its convergence is not known. The CMAC output path misses setup by 99.5 ps
against the routes. That miss comes from its logic depth, which no
floorplan can fix. The hold of -155 ps against the 0.25 routes was not
analysed. The abstract LEF was written from the clock-tree database only to
compare its pins, supply straps, size and obstructions with the current
abstract, and all 948 pins and every obstruction match.

Status in the repository
------------------------

The routed lane that sign-off and the top level read is still the one of
``eq_lane_route``. This floorplan and its settings stand on the branch
``lane-floorplan`` until a lane routed with them to GDS replaces it, so
that ``make`` on the main line rebuilds the results it reports.
