eq_lane_scan_enable
===================

The first placement of the lane (RTL at ``06d346a``) ended global
placement 1,775.7 ps short at SS. Every one of the worst endpoints was a
scan enable pin:

.. code-block:: text

   u_cov_store/inverse[35]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  939.13 2714.87 -1775.74 (VIOLATED)
   Startpoint: scan_en (input port clocked by clk)
       30   41.7   53.9   38.5  701.9 ^ wire867/Y (BUFx16f_ASAP7_75t_R)
       25   33.8   47.4   70.3  772.2 ^ load_slew866/Y (BUFx16f_ASAP7_75t_R)
       ...
       40   47.6   60.1   58.9 2699.0 ^ load_slew654/Y (BUFx16f_ASAP7_75t_R)

The flow's SDC leaves ``scan_en`` free, so it was timed at the functional
clock with the port budget of 650 ps, and the timing-driven placer's design
repair fanned its 8,015 loads out as a chain of 35 buffers in series.
Sign-off holds ``scan_en`` constant in both modes, so none of these paths is
real, but the placer weighted the placement towards them.

The functional SDC now bounds the paths from ``scan_en`` by
``set_max_delay 4000`` in the flow only, below the 5 ns shift period. The
buffer chain remains (about 2.0 ns deep) and meets that bound.

.. list-table::
   :header-rows: 1

   * - stage
     - before: WNS, TNS (ps)
     - after: WNS, TNS (ps)
   * - global placement
     - -1,775.7, -6,904,011
     - -149.4, -3,064
   * - detailed placement
     - not run
     - +0.3, 0

The scan enable is still a chain rather than a tree. Nothing has timed it
against the shift clock in sign-off's sense, because both modes hold it
constant.
