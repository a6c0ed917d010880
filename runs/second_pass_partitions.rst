second_pass_partitions
======================

The partitions were built again from synthesis with the second pass's RTL
and flow: the correlator at full rate and the covariance builder on a
datapath of its own (tracker), the embedded checks' arming and the CMAC's
preload stage (lane), the tracker at aspect 0.51, the lane's clock pin one
M5 width wide, the clock stage's own leaf balancing with bounded memory
leads, and ``scan_en`` bounded to 1750 ps inside each partition. Each level
ran at 4 threads from commit 4db363c (tracker) and 9b0eff6 to c0fc99a
(lane, whose inputs did not change after that), beside other runs.

Lane
----

The lane's clock stage first stopped on its memory-lead check. The
exponent memory's best link read 22.6 ps at SS and 16.7 ps at FF against
an aim of 25 to 40 ps at SS:

.. code-block:: text

   Error: cts.tcl, 431 memory lead outside its aim at SS or FF after eight attempts: u_pilot_store/u_exponent_sram/u_ram

The FF floor of 15 ps is what hold at the memory inputs needs, and the SS
floor has no hold of its own to protect, so the SS aim became 20 to 40 ps
(commit c0fc99a). The stage then met every memory's aim.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eq_lane_route3`` (first pass)
     - this run
   * - cells at synthesis
     - 53,445
     - 54,462
   * - die
     - 216.0 x 136.62 um
     - 216.43 x 136.62 um
   * - global placement, setup (ps)
     - -272.3
     - -578.3 (``scan_en`` at its new bound)
   * - detailed placement, setup / hold (ps)
     - -26.8 / -13.7
     - -5.4 / -13.6
   * - clock tree, setup / hold (ps)
     - -18.1 / +4.8
     - +6.8 / -50.9 (``rst_pin`` scan enable)
   * - hold buffers at the tree
     - 6,985
     - 982
   * - setup / hold against the first routes (ps)
     - -54.7 / -51.8
     - -440.2 / -80.4
   * - setup / hold against the routes after repair (ps)
     - -48.9 / -33.4
     - +13.2 / +5.0
   * - global route overflow
     - 0
     - 0
   * - cells after global route
     - 62,908
     - 62,440

The worst path before repair against the first routes was ``scan_en`` into
``cov_data_q[255]`` (-506.6 ps), which repair buffered. After repair the
worst setup path is inside the pilot store (``fill_position`` to
``store_address``, +13.2 ps), and the CMAC output register no longer
appears among the worst paths. Hold is repaired on placement estimates as
before.

The tree misses its share. Over flops and memories the lane spreads
133.4 ps at SS and 76.6 ps at FF after repair, against a budget of 50 and
35 ps (77.7 and 50.6 ps on the placement of the clock stage's own trials,
``runs/clock_budget.rst``). A probe of the clock arrivals on ``8_cts.odb``
found the late end in seven leaves of 12 flops each (``clkbuf_leaf_13``
and ``clkbuf_leaf_21`` to ``_27``), 86 flops of the update engine, the
final stage and the pilot store's control at 396 to 417 ps, against a flop
mean of 341.5 ps. The balancing fed only four leaves from one level up and
can only delay the others, so these leaves stay late. The memories sit at
283 to 354 ps.

.. code-block:: text

   LATE   416.7 u_datapath/u_update/u2_re[1][13]$_DFFE_PP_/CLK   clkbuf_leaf_13_clk_regs/Y
   LATE   416.4 u_datapath/u_update/u2_re[2][12]$_DFFE_PP_/CLK   clkbuf_leaf_26_clk_regs/Y
   LATE   397.3 u_pilot_store/store_address[2][0]$_DFFE_PP_/CLK  clkbuf_leaf_21_clk_regs/Y

Tracker
-------

The tracker synthesized to 88,656 cells and a die of 222.48 x 114.48 um at
aspect 0.51 (208.22 x 107.46 um for the netlist before the builder's
datapath). Placement read -157.4 ps setup, repair took it to -23.4 ps, and
detailed placement left -28.1 ps setup (TNS -3,801.9 ps) and -11.6 ps hold
with 93,303 cells at 56% utilization. The worst paths are the correlator's
products (``product_im_3[71]``, -28.1 ps) and the builder's staging
registers (-24.4 ps), both new in this pass; the first pass's square
tracker read -8.7 ps at this stage (``runs/birjand_eq_outline.rst``). Its
clock stage was still in setup repair (-78.3 ps before it, on
``u_builder/acc_im[49]``) when this record was written, and its figures
are not in it.

Top level on the committed packing
----------------------------------

The top level was placed on the committed packing (457.056 x 424.980 um,
194,240 um2) at 6 threads from commit bc1f65f, with the lane's early view
of this run and, for the tracker, a LEF and SS and FF Liberty written by
``flow/common/abstract.tcl`` from its power-grid database, so the
tracker's boundary timing has no clock tree and is an estimate. Placement
reads +26.6 ps setup (``dmp_valid``, gated by the core-up flag after its
register) and +11.4 ps hold with ideal clocks, 15,371 cells and 77%
utilization of the core with the partitions counted. The merge's data path
to ``dmp_data[58]`` has +104.7 ps. The picture is
``runs/pictures/birjand_eq_pack2.png``.

Not run
-------

Detailed routing, extraction and sign-off of either partition; the top
level's clock tree and routing. The committed top-level packing was derived from the
lane's early view and the tracker's power-grid LEF of this run.
