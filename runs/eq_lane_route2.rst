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

A first trial of detailed routing from this global route, at 4 threads
(pin access 8 min 19 s), was stopped 30 minutes into its first iteration
with 13,386 violations at 70%. The abstract LEF was written from the
clock-tree database to compare its pins, supply straps, size and
obstructions with the current abstract, and all 948 pins and every
obstruction match.

Detailed routing
----------------

The floorplan and settings came into the main line (commit f175e3f), and the
lane was built again from synthesis at 6 threads to the tree and 4 to
global route. Every figure up to global route repeated: -63.0 / +4.9 ps
after the tree and -99.5 / +4.0 ps against the routes after repair, with
61,307 cells. Detailed routing ran at 5 threads, capped at ten iterations,
beside the tracker's routing at 6.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time (min)
   * - 0
     - 28,501
     - 38 (pin access 7 more)
   * - 1
     - 10,800
     - 45
   * - 2
     - 10,707
     - 36
   * - 3
     - 7,134
     - 35

The router took 19 to 22 GB. The violations stay spread over M2 to M4
(after iteration 3: shorts 740 on M2, 670 on M3, 533 on M4; end-of-line
keep-outs 741, 827 and 1,142), not gathered in the pilot channels' M5.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    367      0    186      0
   EOL                  0    165      0    256      0    154      0     54
   Metal Spacing        0    164      0    459      0    146      0     57
   Short                0    740     72    670     19    533     18     89
   eolKeepOut           0    741      0    827      0   1142      0    225

The placed lane (``runs/pictures/eq_lane_floorplan2.png``, from the global
route's DEF) has its cells packed along the south edge, where every pin
is, and in the middle channel, while the upper parts of the two pilot
channels stay nearly empty. That dense south strip is a likely place for
the violations on M2 to M4, but the router's report, which would show
where they are, is written only at the end.

The run was stopped 20 minutes into iteration 4 (6,959 violations at 40%),
2 h 50 min after it started. Seven more iterations at this pace would
have outlasted the session, and without the lane's routed views and GDS
the top level could not reach its final stage either. The first floorplan
stood at 24,152 after its first iteration and 735 after six (1 h 36 min at
10 threads), so this one converges more slowly from the second iteration
on, and whether it ends below 735 is not known.

Status in the repository
------------------------

The main line builds this floorplan. No routed database, GDS or sign-off
of it exists. The lane figures in the README that rest on a routed lane are
from ``eq_lane_route`` (the first floorplan, commit 5ad4893), which the main
line no longer builds.

Not run or not checked
----------------------

The hold of -155 ps against the 0.25 routes was not analysed. The cause of
the slow convergence was not confirmed, since the violations' locations
were not read. The CMAC output
path misses setup by 99.5 ps against the routes; that miss comes from its
logic depth, which no floorplan can fix.
