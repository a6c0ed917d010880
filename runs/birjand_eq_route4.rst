birjand_eq_route4
=================

The top level from its floorplan on the partitions' early views, with the
lane's pins spread (``runs/eq_lane_route3.rst``). Four threads to global
route.

Cause
-----

Every global route of the top level so far ended with the same overflow,
1,305 gcells on M3 with capacity 0 and usage 1 (``birjand_eq_route2`` and
``birjand_eq_route3``). The congestion report names five nets, each over
261 gcells in one column between x 249 and 263 um and y 0 and 160 um:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:net3115
           comment: capacity:0 usage:1 overflow:1
           bbox = (262.7700, 115.1400) - (263.3400, 115.7100) on Layer -

They are ``rst_n`` and ``scan_out[0]`` to ``scan_out[3]`` of the tracker,
whose pins stand in the middle of its south edge, while the cells that
drive and read them are north of it. Their guides lie on M1 to M3 only, and
no other net has a guide over the tracker on any layer. Global routing
takes the tracker as blocked up to M7, the layer of its supply pins, even
though its obstructions end at M6. A net from below the tracker to the band
above it then has no legal path within its bounding box, and the router
accepts the overflow rather than a detour of about 300 um.

Fixes
-----

Three runs to global route, each judged there:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, first routes / after repair
   * - A
     - a buffer in the band under each south pin
     - 1,305 / 1,306, the same five nets from the buffers up
   * - B
     - the buffer at the tracker's west or east corner instead, whichever
       is nearer the rest of its net
     - 265 / not reached: one net of 261 gcells, from a wire buffer that
       the tree's repair placed in the band under the tracker
   * - C
     - no rows and a placement blockage under the tracker, and every
       legalization first moves cells that repair put there to the band's
       nearer end (``legalize`` in ``flow/birjand_eq/views.tcl``)
     - 0 / 0

Run C read -97.2 ps setup and -29.4 ps hold against its first routes, and
-74.7 ps and -30.6 ps against the routes after repair. The setup miss is
the tracker's chain outputs, which ran from the tracker's south-west corner
to ports on the die's north edge through five buffers with 93 to 200 ps of
wire each:

.. code-block:: text

     1   16.5   49.8  520.8  882.0 v u_tracker/scan_out[0] (eq_tracker)
     1   42.6   24.3   62.1  944.1 v south_scan_out_013955/Y (BUFx16f_ASAP7_75t_SL)
     1   42.9   41.5  200.3 1144.4 v wire13933/Y (BUFx16f_ASAP7_75t_SL)
     1   26.1   36.6  194.8 1339.2 v place11450/Y (BUFx12f_ASAP7_75t_SL)
     1   27.4   24.9   92.5 1431.7 v wire8446/Y (BUFx12f_ASAP7_75t_SL)
     1    4.4   19.6   92.7 1524.5 v output12720/Y (BUFx12f_ASAP7_75t_SL)
                            -87.2   slack (VIOLATED)

Run D moved ``scan_in[21:18]`` and ``scan_out[21:18]``, the tracker's
chains, to the die's south edge just west of the tracker. Its placement
differed enough that the tree's hold repair ran out of buffers (4,474,
RSZ-0060) at -180.2 ps, with merge registers in the row channel clocked
from a leaf net of 74.7 fF whose last wire took 352 ps at SS:

.. code-block:: text

     8   74.7   50.3  547.8 ^ clkbuf_1_1_1_clock_rows_2_net/Y (BUFx12_ASAP7_75t_L)
               351.6  899.5 ^ u_merge/result_data[141]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Its first routes read -289.8 ps of hold. The port move was taken back, and
run C was repeated from its floorplan at the same thread count. It gave the
same figures (-43.9 / +5.0 ps after the tree, -97.2 / -29.4 ps against the
first routes, -74.7 / -30.6 ps after repair, no overflow), and detailed
routing starts from it. The tracker chains' setup miss in the functional
mode stays open.

.. list-table::
   :header-rows: 1

   * - figure
     - ``birjand_eq_route3``
     - run C
   * - setup / hold after the tree, placement estimate (ps)
     - -29.4 / +4.6
     - -43.9 / +5.0
   * - hold buffers after the tree
     - 3,695
     - 3,691
   * - setup / hold against the first routes (ps)
     - -138.5 / -62.1
     - -97.2 / -29.4
   * - setup / hold against the routes after repair (ps)
     - -42.0 / -16.7
     - -74.7 / -30.6
   * - overflow, first routes / after repair
     - 1,306 / 1,305
     - 0 / 0

Detailed routing
----------------

Run C's global route went to detailed routing at 6 threads, beside the
lane's router at 8, with up to 16 passes. It ended clean after eight passes
in 1 h 56 min (peak 14.6 GB), with no antenna violation:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 5,909
     - 1,023
     - 897
     - 141
     - 38
     - 36
     - 36
     - 0

``birjand_eq_route2`` stood at 8,721 and 1,431 after its two passes, and
``birjand_eq_route3`` at 9,493 after its first. The picture
``runs/pictures/birjand_eq_route4.png`` is drawn from the routed DEF with
the early views' LEFs.

Hold ECO
--------

Once the lane's routed views existed, ``make top-gds`` started the hold ECO
on the routed database (``flow/birjand_eq/eco.tcl``), against the
partitions' routed views at SS and FF with the database's own extraction:

.. code-block:: text

   eco before: setup -4.5 ps, hold -45.4 ps (SS -43.8, FF -45.4), hold TNS -19596.5 ps, 852 hold endpoints below zero
   eco: 3904 hold buffers, 284.6 of 3483.3 um2 (8.17%)
   eco: room for 702 BUFx2_ASAP7_75t_R under 9.5% of cell area
   [INFO RSZ-0032] Inserted 703 hold buffers.
   eco: hold repair stopped: RSZ-0060
   eco repaired, new nets unextracted: setup -4.5 ps, hold -32.5 ps (SS -20.0, FF -32.5), hold TNS -11623.7 ps, 769 hold endpoints below zero
   eco: 703 cells added, 4607 hold buffers, 9.50% of cell area

Against the routed views, setup is within 4.5 ps, so the early views'
-74.7 ps on the tracker's chain outputs did not hold. Hold buffers reach the
cap of 9.5% of the level's cell area with 769 endpoints still below zero.

Not run
-------

The ECO's routing of its 1,406 changed nets went 1,398, 172 and 1,577
violations in its first three passes and was stopped at the end of the
session, so the stage saved no database. Fill, extraction, GDS and sign-off
of this pass have not run. Hold buffering alone at the 9.5% cap does not
close the level's hold, so the next pass needs the hold misses at their
cause (the lanes' result outputs and the merge's clock arrival) rather than
more buffers. 