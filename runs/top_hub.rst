top_hub
=======

Probes of a hub for the top level's buses (session of 12-27): the
broadcast's second stage in a west copy for lanes 0 and 2 and the capture
registers of lanes 0 and 2 in the channel between the lower lanes, above
the lanes' south edge, so that the buses between them and the band can run
over the lanes on M6 and M7. Each probe placed the top level of the packing
of 63d7743 on the partitions' clock-stage views (tracker of 2c454ec, lane
of aa017ec) and ran global route without a clock tree, 10 congestion
rounds, at four threads (``runs/top_hub/grt_probe.tcl``). The changes are
kept as patches outside the build: ``runs/top_hub/hub.patch`` (RTL of
``eq_top_broadcast`` and ``eq_top_merge``, and the hub in
``flow/birjand_eq/place.tcl``, on 24f87ac) and
``runs/top_hub/east_copies.patch`` (probe P3, on top of it). The flow and
RTL of main are unchanged by them.

Changes
-------

- ``eq_top_broadcast``: the second stage has a west copy that drives lanes
  0 and 2 and loads only with a set (coefficients) or with a covariance
  word for lane 0 or 2, which keeps synthesis from merging it with the east
  copy; lanes store either only with their valid. The top-level bench
  passed 16 of 16 with it (``signoff --only design,bench``).
- ``eq_top_merge``: the output word is chosen in two levels, lane 0 or 2
  and lane 1 or 3 by ``order_lane[1]``, then the two by ``order_lane[0]``,
  so that one 128-bit bus crosses from the hub to the output registers.
- ``place.tcl``: the 458 west-copy registers, each with the gate on its D
  pin and the inverter on its output, and the 2 x 129 capture registers are
  spread over the rows of the channel x 224.2 to 231.6 um, y 136.6 to
  269.5 um, clear of the clock reservations, and held while the global
  placer runs. After it, every net of a hub cell that spans more than
  40 um and has at most three loads is kept from buffering, with an INVx8,
  BUFx12f or SDFHx4 driver or a BUFx12f beside a driver of another kind;
  the placement estimate takes M6 and M7's resistance.

Results
-------

.. list-table::
   :header-rows: 1

   * - probe
     - placement
     - overflow
     - setup against the routes
   * - P0
     - main's placement of 63d7743's packing, no hub
     - 5,048 (4,651 horizontal)
     - -68.7 ps
   * - P1
     - hub; timing-driven placement keeps its buffers, repair free
     - 10,024
     - -168.8 ps
   * - P2
     - hub; placement without kept buffers, the hub's long nets unbuffered
     - 2,285
     - -502.6 ps
   * - P3
     - P2 and east copies of the second stage and of the pilot and data
       words in the rows between lanes 1 and 3
     - 32,467
     - -2,950.6 ps
   * - P4
     - P2 with the long-net rule limited to three loads
     - 2,241
     - -502.1 ps

Horizontal overflow of P4 by 20 um row and 50 um column (x from 0; the
tracker spans x 178 to 404 um and y 6 to 123 um, the lower lanes start at
y 134.5 um):

.. code-block:: text

   y 100     0     0     0     0    26    70     0   163    55     0
   y 120     0     0     0     0   253    96     0   637   403     0
   y 140     0     0     0     0   172     6     0    30    10     0
   y 160     0     0     0     1    28     8     1    13     0     0

Findings
--------

- The hub moves most of the westward bus over lane 1: of the first stage's
  output nets' horizontal guides in P4, 33,105 um lie on M6 over lane 1 and
  41,257 um on M2, M4 and M6 in the band. The channel's middle (x 250 to
  350 um) is clear, where P0 overflows.
- 1,300 of P4's overflow lies at x 350 to 450 um and y 100 to 140 um,
  475 of it in gcells of capacity 0 over the tracker. The nets there are
  the first stage's outputs and the tracker's ``bc_*`` and ``cov_*`` pins
  to the first stage. The tracker's pins stand on its east edge at
  x 404 um, and 460 bits must move west to lane 1's pins at x 343 to
  425 um; every pin of those nets lies below the lanes' edge, so no route
  takes the lane above.
- Global route gives M6 over a lane a capacity of 3 a gcell row (1,139 of
  the 1,475 overflowing gcells over lane 1 in P1), where a 0.57 um row
  holds about 8.9 M6 tracks, of which the lane's supply stripes take about
  a sixth. The layer's original resource is 2.34 million track-gcells of
  about 5.35 million over the die. The cause was not found.
- The hub's unbuffered nets arrive in 317 ps on placement estimates
  (627 ps of slack at ``west_coef[165]``), but -385 ps against the global
  routes, which detour: ``first_coef[118]`` ran from the hub east on M6
  to x 245 um, up into the rows between lanes 1 and 3, along them on M2 to
  x 443 um and down the die's east strip on M2 and M3 to the band. The
  merge's ``dmp_data`` misses by 502 ps the same way.
- P3's copies filled the 7.6 um of rows between lanes 1 and 3, whose own
  routing then overflowed (about 6,000 at y 260 to 290 um), and nets to the
  pilot and data copy crossed the tracker.

M6 over the lanes
-----------------

``runs/top_hub/m6_capacity.tcl`` places one lane's abstract in an empty die
with two nets and prints global route's resources. M6 has about 942,000
track-gcells there without any obstruction:

.. list-table::
   :header-rows: 1

   * - lane view
     - M6 resource
   * - the abstract as written (M1 to M5 obstructed, M6 supply straps)
     - 432,056
   * - without its M6 supply shapes
     - 501,232
   * - without its M5 obstruction
     - 942,278
   * - with its supply shapes and without its M5 obstruction
     - 843,024
   * - the same, with an obstruction of the top level on M5 over the lane
     - 843,024
   * - M5 obstruction over the lower half of the lane only
     - 720,816

So global route takes about half of M6 away wherever a partition's own
obstruction covers M5, and nothing for an obstruction of the top level on
the same area; splitting the partition's obstruction into ten pieces
changes nothing, and removing it from the master in a loaded database does
not take effect (probe P5, stopped). The detailed router has no such loss.

The top level now reads the lane through a view without its M5 obstruction
(``scripts/routing_view.py``, written by ``flow/birjand_eq/rules.mk``) and
blocks M5 over each lane from the top of its pins with an obstruction of
its own (``flow/birjand_eq/floorplan.tcl``). M6's resource over the die
rises from 2.34 to 3.94 million track-gcells.

.. list-table::
   :header-rows: 1

   * - probe
     - placement
     - overflow
     - setup against the routes
   * - P6
     - the hub (P4) with the lanes' routing view
     - 70
     - -216.8 ps
   * - P7
     - main's placement with the lanes' routing view
     - 162
     - -117.3 ps

The same probe on the placement that the flow makes with the committed
view and obstruction (P8) gives the same 162 gcells and -117.3 ps, and the
layout check passes on it. P7's overflow lies at the east end (x 350 to 450 um, y 120 to 140 um), and
its setup misses are the merge's ``dmp_data`` registers behind the
``order_lane`` select, with ideal clocks.

The flow's stages
-----------------

With the routing view committed (988e37f), the top level of that packing
was taken through its clock stage and global route on the partitions'
clock-stage views at four threads. The clock stage took 2,844 hold buffers
and read +10.0 ps setup and +3.7 ps hold. The first global route overflowed
in 394 gcells and read -119.7 ps setup (TNS -601.0 ps) and -36.2 ps hold
against its routes; after repair the second overflowed in 375, at
+6.2 / +3.6 ps on placement estimates and -74.6 ps setup (TNS -262.5 ps)
and -25.8 ps hold against the final global routes, 19,702 cells. The
overflow stays at the east end (x 350 to 450 um, y 120 to 140 um). Picture:
``runs/pictures/birjand_eq_grt4.png``. It was not detail-routed.

What follows
------------

The hub is not taken into the flow: with the routing view, main's
placement routes nearly as well and with better timing. The east end's
remaining overflow would go with the tracker's ``bc_*`` and ``cov_*`` pins
on its north edge under lane 1's pins (tracker x 165 to 226 um), which
lays the tracker out again.
