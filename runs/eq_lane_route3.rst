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
