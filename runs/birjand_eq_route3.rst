birjand_eq_route3
=================

The top level's third pass, from synthesis to global route, on views of the
partitions written from their clock-tree databases, beside the partitions'
own routing. Four threads. It stopped at global route, because the lane's
detailed routing did not end in the session (``runs/eq_lane_route2.rst``),
and without the lane's routed views and GDS the top level has no final
stage.

Changes
-------

* Early views. ``make LEVEL-abstract-early`` writes each partition's LEF and
  SS, TT and FF Liberty from ``8_cts.odb`` with placement estimates, one
  session a corner, and the top level is placed and routed on them. Its
  final report, GDS and sign-off read the routed views. The LEFs match the
  routed ones, since pins, outline and obstructions are fixed by the
  floorplan. The timing is an estimate: the closing notes of sign-off give
  a clock latency 40 ps over a routed block's for such views.
* test_mode. Both modes hold it by case analysis, which ``buffer_ports`` and
  ``repair_design`` skip, so the intake's clock gates sat on the bare port
  (2.67 ns of slew at sign-off). Placement lifts the case while it buffers
  ports and repairs design rules. The net now reaches its 19 loads through
  9 buffers.
* Mesh. M8 pairs every 6.25 um instead of 12.5, M9 pairs every 10 um instead
  of one a pad pitch (50 um). Both layers are thin in the extraction rules
  and at most 2 um wide, so width comes from the pitch. Every pad still lies
  on a strap of its net (90 VDD and 81 VSS pads).
* Hold budget after the tree: ``max_buffer_percent`` 15 instead of 10. At 10
  the buffers had run out with 32.6 ps left.
* Repair against the first global routes without incremental routing, and
  a full global route after it (below).

Global route
------------

With incremental routing, as in ``birjand_eq_route2``, setup repair stayed
in its first pass for 40 minutes. Its worst path was ``dmp_valid``, whose
pin gate takes the core-up flag from ``u_reset`` in the band's west end
across the die to the merge in the east:

.. code-block:: text

       0* |  0 |  0 |  0 |  0 |  0 |  +0.0% | -138.546 | -31257.5 | -1942.9 |  61 | dmp_valid

Each move was routed again through the congestion rounds. The stage now
repairs setup and hold on the first routes' parasitics, legalizes, and
routes every net again with the same congestion rounds. The whole stage
then took 17 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``birjand_eq_route2``
     - this pass
   * - cells after placement / after the tree
     - 15,318 / 18,936
     - 15,660 / 19,994
   * - hold buffers after the tree
     - 2,991 (stopped at 10%)
     - 3,695
   * - setup / hold after the tree, placement estimate
     - not recorded / -32.6 ps
     - -29.4 / +4.6 ps
   * - setup / hold against the first routes
     - -51.4 / -38.8 ps
     - -138.5 / -62.1 ps
   * - after repair on those routes
     - +34.4 / -38.8 ps (setup only)
     - -12.6 ps at dmp_valid / hold left at -62.1 (2 buffers)
   * - against the routes after repair
     - not measured
     - -42.0 / -16.7 ps
   * - overflow
     - 1,305
     - 1,306 / 1,305 after repair

Hold repair on the first routes found 89 endpoints and inserted only 2
buffers before it gave up (RSZ-0066); the full route after it still moved
hold from -62.1 to -16.7 ps. The remaining hold misses are the lanes'
``res_data`` into ``u_merge/result_data`` and scan paths in the intake.

Detailed routing
----------------

Once the lane's routing had been stopped, the top level's detailed routing
ran at 6 threads beside CI and the tracker's last stages. Its first pass
left 9,493 violations (8,721 in ``birjand_eq_route2``), and it was stopped
30% into the second pass (6,892) to land the pass, since no final stage
could follow without a routed lane. The picture
``runs/pictures/birjand_eq_grt3.png`` is drawn from the global route's DEF
with the early views' LEFs and shows the denser M8 and M9 straps.

Not run
-------

Fill, extraction, GDS and sign-off of this pass. A hold
ECO stage with buffers on the routed database was written outside the
repository and tried only on a global-routed copy (hold -61.8 to +3.5 ps
with 317 buffers, 8.42% of the level's cell area); it has not run on a
routed database and is not in the flow. The IR drop of the new mesh has
not been measured.
