eq_lane_ci_place
================

Through global placement the lane took 15.5 minutes at 4 threads, 9.5 of
them in timing-driven global placement, against a CI budget of about ten.
The same database was placed without the timing drive
(``GLOBAL_PLACEMENT_ARGS=``) and carried on to detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - timing-driven (``eq_lane_place``)
     - wire-length-driven
   * - global placement time
     - 9 min 32 s
     - 1 min 9 s
   * - WNS after global placement
     - -87.6 ps
     - -31,402 ps (the unbuffered scan enable)
   * - WNS after detailed placement
     - +2.5 ps
     - -3.1 ps
   * - cells
     - 53,553
     - 55,110
   * - SLVT
     - 19.7%
     - 24.8%

Both stay within the target of -51 ps, but the timing drive gives fewer
cells and less SLVT, so the flow keeps it. ``make ci-place`` places without
it, since its checks judge the constraints, memories, supplies and floorplan
and not the slack, which brings the lane to global placement in about eight
minutes at 4 threads. The placement settings are kept in
``build/LEVEL/place_settings.txt``, so switching between the two reruns the
placement stage.
