birjand_eq_route
================

The top level's first pass after placement: its clock trunk and branches
(``flow/birjand_eq/cts.tcl``), global routing and, in progress, detailed
routing, on the partitions' views written from their post-tree databases
(lane ``8_cts``, tracker ``9_grt``, placement and global-route estimates)
at commit 2fbf9fa.

Views and the first global route
--------------------------------

On the views written before the trees (ideal clocks), the partitions' clock
pins loaded 2.0 and 3.0 pF and the tree's target came out at 1,729 ps, so
the clock stage stopped by its own check. Views from the post-tree databases
carry each partition's insertion and a clock pin of a few fF.

The first global route, on abstracts that blocked every layer up to the
supply pin layer (M1 to M6 over a lane, M1 to M7 over the tracker), did not
converge: 431,951 overflow after three rounds, 286,929 of it on M3. The
abstracts now leave the supply pin layer open, since it carries only the
partition's straps, which the LEF has as pins. With one congestion round,
the overflow is 105,937:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1918015        253954           13.24%             8 /  1 / 30661
   M4             1845768        205210           11.12%             9 /  2 / 38741
   M6             1973538        130212            6.60%             9 /  1 / 26132
   Total         13043586       1350075           10.35%            30 / 23 / 105937

Of the 16,873 congested cells in the report, 14,000 lie between x = 150 and
350 um and y = 50 and 200 um, over and around the tracker and the channel
between the band and the lower lanes. The tracker blocks M1 to M6, so no
horizontal layer crosses it, and the band's west-east traffic (pilot and data
words to the east lanes, broadcast words to the west lanes) has only the
11.3 um channel above it and 6.5 um below. The next floorplan must give that
traffic a horizontal layer over the tracker (the tracker routing up to M5
only) or move the tracker out of the band's middle. Against these routes,
setup is -90.1 ps and hold -38.6 ps.

Clock
-----

The trunk runs along the row channel with three ``BUFx16f_ASAP7_75t_SL``
and a root buffer, four lane branches of three buffers each, a tracker branch
and five branches for the top level's own register groups. The registers
are padded to arrive with the lanes' flops (the lanes' pin arrival plus
their insertion): 669 ps at SS, so the insertion delay exceeds the 595 ps
limit by about 75 ps (``reports/clock_padding.txt``, placement estimates).
The trunk and a lane branch take about 330 ps against the plan's 200, and the
partitions about 340 ps against its 280.

.. code-block:: text

   SS arrival at the registers after padding and legalization
   lanes           663.9 ps
   u_tracker       673.7 ps
   band_west       670.4 ps
   band_east       659.1 ps
   south           679.5 ps
   column          675.3 ps
   rows            678.4 ps

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - cells
   * - placement, ideal clocks
     - +8.1
     - +9.9
     -
     -
   * - clock tree and repair (estimate)
     - +10.0
     - -25.9
     -
     - 18,936
   * - global route, one round (routes)
     - -90.1
     - -38.6
     - 105,937
     -

Not done in this pass: timing repair at global route (skipped for time), a
floorplan change for the overflow, and the three partition pins for which
the router found no access point in an earlier trial
(``u_lane0/bc_coef[0]``, ``u_lane2/bc_coef[0]``, ``u_tracker/cfg_freeze``).

Detailed routing
----------------

With the global route saved after one round (and no repair), detailed
routing stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tracker/cfg_freeze (eq_tracker).

The pin is an M5 rectangle of 0.024 x 0.084 um at (254.352, 155.436) on the
tracker's north edge, 76.38 um from the tracker's origin, which puts it a
quarter pitch off the top level's M5 tracks (0.048 um), while the pins that
have access sit on them. The two lane pins that failed in an earlier trial
(``bc_coef[0]`` of ``u_lane0`` and ``u_lane2``) have the top level's M6
supply straps within 0.1 to 2.7 um below them. The fix is in the partitions'
pin placement (every pin on the track grid that the top level sees, given the
partition's origin) and in keeping the top level's straps clear of the
partitions' pin edges. The top level therefore has no routed database, no
extraction, no GDS and no sign-off run in this pass.

Pin access after the first pass
-------------------------------

The pin that stopped detailed routing is on the tracker's grid after all:
its rectangle spans 76.368 to 76.392 um in the tracker, so its centre lies
on an M5 track (12 nm + 48 nm steps), and the tracker's origin is a multiple
of 48 nm. The cause is the abstract's obstruction. write_abstract_lef draws
each layer's obstruction over the block's bounding box, and the clock pin
stands 0.2 um out of the die (the tracker's at its north edge, the lane's
at its south edge), so the obstruction ran 0.2 um past the edge and covered
every edge pin on that side on its own layer.

``flow/common/abstract.tcl`` now clips the obstructions to the die. Pin
access alone (OpenROAD ``pin_access`` on the top level's global-route DEF,
4 threads, 3.6 min) before and after:

.. code-block:: text

   old abstracts:  [ERROR DRT-0073] No access point for u_tracker/cfg_freeze (eq_tracker).
   clipped:        #macroGenAp = 11576  #macroValidPlanarAp = 11504  #macroValidViaAp = 7572  #macroNoAp = 0
