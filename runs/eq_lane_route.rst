eq_lane_route
=============

The lane's first pass through the clock tree, global and detailed routing,
from the RTL with the pilot store's four-state fix (commit d10e441, the same
logic as before), at 6 threads. Synthesis, floorplan and placement were rerun
for that RTL change. Placement came out at -14.7 ps against +2.5 ps in
``eq_lane_place``, on a netlist that differs only in structure.

Clock tree
----------

The first attempt placed each memory's own buffer beside its source in the
tree. Its output then ran 150 um without a buffer to the memory's clock pin,
and the wire delay, which does not scale with the corner, put the memories
after their drivers at FF:

.. code-block:: text

   20.0   22.4 ^ clock_memory_1/Y (BUFx12_ASAP7_75t_L)
  237.7  260.1 ^ u_pilot_store/g_store[0].u_sram/u_ram/clk (fakeram_256x128)
  ...
                -97.7   slack (VIOLATED)       hold, FF, wd_in[17]

Hold repair stopped at the tool's buffer limit (RSZ-0060, 5,927 buffers,
-19.1 ps left). The memory's buffer now stands at its clock pin, fed from a
tree buffer within 60 um, and moves up the tree until its lead at SS is
30 ps. A second attempt also hit RSZ-0060: the remaining hold paths were
scan paths between neighbours on different branches, which hold repair may
now buffer up to 25% of the cell count. The third attempt passed.

.. list-table::
   :header-rows: 1

   * - attempt
     - memory lead SS / FF (ps)
     - hold before repair (ps)
     - hold buffers
     - result
   * - buffer beside its source
     - 25 to 54 / -2 to 27 at best, -100 at worst
     - -97.7
     - 5,927
     - RSZ-0060, -19.1 ps left
   * - buffer at the memory, 10% limit
     - 42 to 55 / 9 to 24
     - -76.4 (scan paths)
     - 5,925
     - RSZ-0060, -20.0 ps left
   * - buffer at the memory, 25% limit
     - 42 to 55 / 9 to 24
     - -76.4
     - 6,224
     - +4.8 ps, setup -37.4 ps

After repair the lane has 61,903 cells and 8,278.8 um2 of cells, 16.2%
SLVT. The flops' arrivals at SS spread from 306 to 393 ps (mean 342), the
memories' from 265 to 297. The worst setup path (-37.4 ps) is the CMAC
output register ``u_datapath/u_update/g_engine[0].u_cmac/out_re[35]``, the
path that placement had already left at a few ps.

Global routing
--------------

The first global route, at the stock layer reserve of 0.25 on M2 to M5,
had not converged after 50 extra iterations and then began a second round;
it was stopped. The lane's six memories stand along the north edge with
their pins in three channels of 12 um, two memories' pins to a channel.
With a reserve of 0.10 it converged without overflow in 2 min 51 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2745480        735182           26.78%             0 /  0 /  0

Timing against those routes is far from the placement estimate:

.. code-block:: text

   worst slack max -451.6     (global routes)
   worst slack max -37.4      (placement estimate, same database)

   6   30.7   35.8  114.3  455.4 ^ clkbuf_leaf_41_clk_regs/Y (BUFx12_ASAP7_75t_L)
   5   26.0  307.2  109.9  943.3 ^ u_datapath/u_update/g_engine[0].u_writeback/_2001_/Y (NAND3x1_ASAP7_75t_SL)
   2   28.3  313.9  223.1 1368.1 v u_datapath/u_update/g_engine[0].u_writeback/_2978_/Y (AOI21x1_ASAP7_75t_SL)

The launch leaf buffer drives 30.7 fF, 185 ps later than the capture
flop's leaf, and small gates in the update engine drive 26 to 28 fF, so
the routes are much longer than the placement's Steiner estimate. Setup
repair against these routes had not finished its first pass after 15
minutes and was stopped. The cause is the floorplan: the update engine's
cells and the memory channels compete for M2 to M5, and the lane may not
route above M5. For this pass the global-route stage runs only design-rule
and hold repair in the lane (``GRT_SETUP_REPAIR = 0``), and detailed
routing is capped at 24 iterations. The next pass needs a lower starting
utilization or wider memory channels, and a placement that is judged at
global route before the tree is built.

Detailed routing and final figures
----------------------------------

Detailed routing ran its 6 iterations in 1 h 36 min at 10 threads and left
735 violations (24,152 after the first pass, 6,081, then 1,285), with no
antenna violation. After fill and extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, SS
     - -522.5 ps / -197,407 ps (539 endpoints in sign-off)
   * - hold WNS / TNS
     - -91.5 ps / -5,223.8 ps (327 endpoints at FF, scan paths)
   * - flop clock arrivals, routed
     - 294 to 479 ps (mean 332)
   * - memory clock arrivals
     - 242 to 288 ps
   * - scan shift on ``final``
     - 4 chains, 8,015 flops, no mismatch

The worst path starts at the CMAC output ``g_engine[0].u_cmac/out_re[39]``
and ends in the update engine's ``u2_re``. The lane is routed and has a GDS,
but it is far from timing and its floorplan must change before the next pass.
The sign-off run's results so far are in ``runs/signoff_eq_lane.txt``.
