eq_lane_place
=============

First complete placement of the lane from the RTL at ``8612940``
(``CMAC_ENGINES = 1``), with the flow at 4 threads. Synthesis gave 53,445
cells, six of them memories, with 8,015 flops and 6,851.9 um2 of standard
cells, 2.5 times the 21,000 cells of the plan:

.. code-block:: text

   53445 1.42E+04 eq_lane
   10353 1.25E+03 eq_cmac$eq_lane.u_datapath.u_update.g_engine[0].u_cmac
    8200    1E+03 eq_cmac$eq_lane.u_datapath.u_cmac
    6937  820.796 eq_update_engine$eq_lane.u_datapath.u_update
    5678  652.397 eq_reciprocal$eq_lane.u_datapath.u_update.u_reciprocal
    4367  688.089 eq_data_buffer$eq_lane.u_data_buffer

With the scan flops counted, the floorplan derived a core of
213.84 x 134.46 um at 52% and a die of 216.00 x 136.62 um. The four chains
hold 2,003 to 2,004 flops with a mean hop of 1.8 um.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - synthesis
     - 3 min 24 s
     -
     -
     -
   * - floorplan, power grid, scan
     - 2 min 29 s
     -
     -
     -
   * - global placement
     - 9 min 32 s
     - -87.6
     - -1,063
     - -10.0
   * - repair
     - 1 min 39 s
     - +0.5
     - 0
     - +17.0 (SS)
   * - detailed placement
     - 2 min 34 s
     - +2.5
     - 0
     - -12.7 (FF)

After detailed placement the lane holds 53,553 cells (7,520.1 um2, 19.7%
SLVT) at 52.7% utilization. The worst path stays inside the update engine's
multiply-accumulate engine:

.. code-block:: text

   Startpoint: u_datapath/u_update/g_engine[0].u_cmac/acc_stage_tag[8]$_DFF_P_
   Endpoint: u_datapath/u_update/g_engine[0].u_cmac/out_im[38]$_DFFE_PP_
   u_datapath/u_update/g_engine[0].u_cmac/out_im[38]$_DFFE_PP_/D  959.21  956.71  2.50 (MET)

It passes 27 cells, about twice the aim, and will not survive the skew and
OCV of the clock tree. Global placement stopped at an overflow of 0.16 after
reverting a diverging iteration (GPL-0999). Hold is not repaired before the
tree. The clock tree, routing and sign-off's timing were not run.
