eq_lane_route3
==============

The lane's second floorplan with its pins spread over their groups'
regions, from the same synthesized netlist as ``eq_lane_route2``.
Memories, die, supply straps and routing layers are unchanged.

Cause
-----

The detailed routing of ``eq_lane_route2`` went 28,501, 10,800, 10,707 and
7,134 violations in four iterations, against 735 after six on the first
floorplan. Its router writes the violations' places only at the end, so the
hot spots were found by a global route of its ``9_grt`` database at a
reserve of 0.45 on M2 to M5 instead of 0.15 (five congestion rounds). The
overflow, summed over 12 um squares, stood along the south edge:

.. code-block:: text

   y (um)  x 24-36  36-48  84-96  96-108  108-120  120-132  132-144
   0-12        560    651   1487     975     1319     2710      510

and in a regular pattern over the second pilot-store pair, where M5 is
the only layer. The south edge holds every pin. ``place_pins`` packs each
group at its minimum distance of two M5 tracks at the end of its region
nearest its logic, so the data pins (194) stood over 18.5 um at x 88 to
107 and the broadcast pins (197) over 18.8 um at x 109 to 128, on every
second track. The covariance pins (262 over 25 um) and the result pins
showed no overflow, so the pin count alone does not explain it.

Fix
---

``flow/eq_lane/floorplan.tcl`` keeps the groups' regions and the order
that ``place_pins`` chose, and spreads each group evenly over its region
on the M5 tracks: about six tracks a pin on the west half (reset, scan,
pilot and data) and about four on the east half (broadcast, covariance,
status and results). The closest pins are now three tracks apart
(0.144 um). The clock pin stays at the middle of the edge.

The lane's abstract changes with its pins, so the top level was placed
again from its floorplan on the new early views.

A global route of the new placement after the tree at the same reserve of
0.45 left 7,345 overflow against 11,703, and the south strip's share fell
from about 8,200 to 1,020. What remains is the pattern over the second
pilot-store pair, which was there before and is gone at the flow's reserve
of 0.15.

.. code-block:: text

   y (um)  x 24-36  36-48  84-96  96-108  108-120  120-132  132-144
   0-12          0      2      0       0      107      324      364

Repair at global route
----------------------

The first global route of the new placement converged without overflow in
1 min 36 s, and read -54.7 ps setup and -51.8 ps hold against its routes.
Hold repair then ran with incremental routing, as in ``eq_lane_route2``, but
found 976 endpoints (-53.8 ps at the pilot stores' write-data pins, after
setup repair) and took about ten minutes a round of some 300 buffers, each
round routed and legalized again. It was stopped after 40 minutes. Without
incremental routing the same repair had not ended its first pass after 50
minutes on the routes' parasitics and was stopped as well. The stage
(``GRT_TIMING_REPAIR = 2``) now repairs setup on the first routes without
incremental routing, hold on placement estimates as after the tree, and then
routes every net again (commit 1a5f43a). Hold repair there found 21 endpoints and inserted
21 buffers, and the whole stage took 31 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eq_lane_route2``
     - this run
   * - global placement, setup (ps)
     - not recorded
     - -272.3
   * - detailed placement, setup / hold (ps)
     - -33.0 / -12.7
     - -26.8 / -13.7
   * - clock tree, setup / hold (ps)
     - -63.0 / +4.9
     - -18.1 / +4.8
   * - hold buffers at the tree
     - 5,911
     - 6,985
   * - setup / hold against the first routes (ps)
     - -240.7 / -25.7 (reserve 0.15)
     - -54.7 / -51.8
   * - setup / hold against the routes after repair (ps)
     - -99.5 / +4.0
     - -48.9 / -33.4
   * - cells after global route
     - 61,307
     - 62,908

The setup miss is still the update engine's CMAC output register
(``g_engine[0].u_cmac/out_re[35]``). The hold misses against the routes are
left to the routed database, since this stage repairs hold on placement
estimates.

Detailed routing
----------------

Detailed routing ran at 8 threads, capped at ten iterations, beside the
top level's router at 6. It ended clean after eight iterations in 1 h 30 min
of routing (1 h 37 min with pin access), peak 22.2 GB, with no antenna
violation:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - this run
     - 21,218
     - 3,499
     - 2,499
     - 115
     - 9
     - 8
     - 8
     - 0
   * - ``eq_lane_route2``
     - 28,501
     - 10,800
     - 10,707
     - 7,134
     - stopped
     -
     -
     -

The picture ``runs/pictures/eq_lane_route3.png`` is drawn from the routed
DEF.

Timing ECO
----------

The ECO stage (threshold swaps on the routed database, SS and FF loaded,
extracted parasitics) made 84 swaps in 255 s. Its checks, one mode and
corner a session:

.. list-table::
   :header-rows: 1

   * - check
     - before (ps)
     - after (ps)
     - endpoints below zero, before / after
   * - setup, func, SS
     - -27.86
     - -21.97
     - 12 / 5
   * - hold, func, FF
     - -35.30
     - -24.96
     - 78 / 35
   * - setup, shift, SS
     - +1456.91
     - +1456.91
     - 0 / 0
   * - hold, shift, FF
     - -35.30
     - -24.96
     - 78 / 35

The first floorplan's routed lane read -522 ps setup and -91.5 ps hold at
sign-off. The hold misses left are scan paths in the pilot store
(``store_write_data`` into ``pilot0`` and ``pilot2``), which the swaps
alone cannot close; the flow has no hold buffering on the routed lane.
