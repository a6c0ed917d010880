birjand_eq_route5
=================

The top level from its floorplan on the partitions' routed views, eight
threads to the end of detailed routing.

Cause
-----

``birjand_eq_route4`` was floorplanned, clocked and routed on the
partitions' early views (written from their clock-tree databases). On its
routed database, read against the routed views with its own extraction,
hold was -45.4 ps at FF and -43.8 ps at SS on 852 endpoints, nearly all of
them top-level registers that capture a partition's outputs:

.. code-block:: text

   HOLDGRP   191 worst   -45.4  u_tracker/bc_coef[] -> u_broadcast/first_coef[]$_DFF_P_/D
   HOLDGRP   119 worst   -43.8  u_lane0/res_data[] -> u_merge/result_data[]$_DFF_P_/D
   HOLDGRP   250 worst   -43.7  u_tracker/cov_data[] -> u_broadcast/cov_first_data[]$_DFF_P_/D
   HOLDGRP     7 worst   -42.9  u_tracker/cov_rb[] -> u_broadcast/cov_first_rb[]$_DFF_P_/D
   HOLDGRP   128 worst   -42.1  u_lane2/res_data[] -> u_merge/result_data[]$_DFF_P_/D
   HOLDGRP   126 worst   -27.2  u_lane3/res_data[] -> u_merge/result_data[]$_DFF_P_/D

In the worst lane path the lane's clock pin is reached at 217 ps (SS) and
its output changes 395 ps later, while the merge register's clock comes
through twelve pad buffers of the top's tree at 664 ps. The tree script
pads the top's registers to each partition's clock pin plus the midpoint
of its view's clock tree paths. The views' clock tree paths at SS:

.. list-table::
   :header-rows: 1

   * - view
     - lane min / max (ps)
     - tracker min / max (ps)
   * - early (``abstract_8_cts``)
     - 277.6 / 498.0
     - 264.6 / 356.7
   * - routed (``abstract``)
     - 219.8 / 385.1
     - 187.2 / 260.4

The early views were written from placement estimates of the partitions'
trees, and put their insertion 58 to 113 ps later than the routed ones
(the lane 58 / 113, the tracker 77 / 96 ps at SS).
Between the two, every input's hold requirement fell by 17 to 80 ps and
its setup requirement rose by as much, while the outputs' clock-to-output
arcs stayed within 2 ps. The padding target fell accordingly: 720.3 ps at
SS on the early views, 635.0 ps on the routed views, with 3,430 hold
buffers after the tree against 3,691.

Fix
---

``PARTITION_VIEWS = abstract`` in ``flow/birjand_eq/config.mk``: the top
level is floorplanned, clocked and routed on the routed views, which the
ECO, final stage and sign-off read as well. The scripts are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - ``birjand_eq_route4`` (early views)
     - ``birjand_eq_route5`` (routed views)
   * - padding target at SS (ps)
     - 720.3
     - 635.0
   * - setup / hold after the tree, placement estimate (ps)
     - -43.9 / +5.0
     - -80.0 / +3.7
   * - hold buffers after the tree
     - 3,691
     - 3,430
   * - setup / hold against the routes after repair (ps)
     - -74.7 / -30.6
     - -82.8 / -3.0
   * - overflow after repair
     - 0
     - 0

The setup miss at global route is again the tracker's chain outputs to
the north ports in the functional mode (``scan_out[21]`` -82.8 ps,
``scan_out[20]`` -3.8 ps), five buffers with 93 to 195 ps of estimated
wire each; the routed ``birjand_eq_route4`` read -4.5 ps on the same
paths.

Probe of the earlier layout
---------------------------

While this run routed, ``birjand_eq_route4``'s routed database went through
the final stage and GDS without its hold ECO, in a scratch folder, and
``signoff run --only`` judged the layout items on it. Routing, LVS, grid,
placement, structure and crossings passed; their only failures were the
pending rows with nothing left to fail. ``macros`` failed on the lane's
LEF, since that layout was made with the early view's LEF and sign-off
compares against the routed one; this run uses the routed LEF. ``levels``
stays open, as neither partition has passed a whole run. These are probes
of a layout that is not the hand-off and do not count as sign-off.

The committed packing (``flow/birjand_eq/floorplan_blocks.tcl``) was
derived from the early views' LEFs. ``scripts/pack_floorplan.py`` run on the
routed LEFs gives the same file but for its header line, so it stands.

Detailed routing
----------------

Eight threads, alone on the machine but for the probes above. Clean after
five passes in 1 h 17 min (peak 15.8 GB), with no antenna violation:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 5,948
     - 951
     - 857
     - 41
     - 6
     - 0

Hold ECO
--------

``make top-eco`` at ten threads, against the routed views with the
database's own extraction:

.. code-block:: text

   eco before: setup -87.4 ps, hold -7.7 ps (SS -7.7, FF -6.3), hold TNS -48.4 ps, 27 hold endpoints below zero
   eco: 3549 hold buffers, 258.7 of 3448.4 um2 (7.50%)
   eco repaired, new nets unextracted: setup -87.4 ps, hold 5.0 ps (SS 6.7, FF 5.0), hold TNS 0.0 ps, 0 hold endpoints below zero
   eco: 136 cells added, 3685 hold buffers, 7.77% of cell area
   eco: 271 nets to route again

So the hold that ``birjand_eq_route4`` could not close with 703 buffers at
its cap needs 136 here. The router's passes over the 271 nets took about
25 minutes each (450, then 126 violations after two), as long as a pass
of the whole level's first routing, so the stage had not ended when the
final stage had to start. The final stage of this pass therefore reads the
routed database as it is (``make ... FINAL_INPUT=8_route``, a setting added
for this), and its hold misses stand in the sign-off run below. The ECO
went on at the lowest priority beside sign-off, and was stopped in its third
pass (126 violations after the second) to give sign-off the cores; it saved
no database. The cause of its slow passes was not looked into in this
pass.

Final stage and sign-off
------------------------

The final stage (fill, extraction, hand-off netlist) read ``8_route`` and
reported setup -87.4 ps and hold -7.7 ps. ``signoff run
signoff/birjand_eq.toml -j 13 --record`` on it, both modes; the whole
report is ``runs/signoff_birjand_eq.txt``. Among the items that differ
from the previous layout:

- slack: setup -87.4 ps at func SS on 54 endpoints, all inside the merge
  (``u_merge/order_lane[0]`` to ``u_merge/dmp_data[73]``). The launch
  register hangs on the south branch (clock at 579 ps), the capture
  register on the band_east branch (472 ps), and the
  data goes through a chain of fan-out buffers of which one net
  (``place11724``) takes 272 ps of wire. The tree script balanced the two
  branches at 624 and 643 ps on placement estimates; after routing the two
  registers are clocked 107 ps apart. Hold -7.75 ps (SS) and -6.3 ps (FF) on 8 and
  23 scan paths of the broadcast and merge registers.
- clocks: port skew passes (54.9 ps against 50.9 before); 42 clock pins
  over 60 ps of slew at TT, worst 149.8 ps.
- electrical: 64 pins over 320 ps at SS, worst 623.7 ps at the input of
  the test_mode buffer by the tracker and 520 ps on the loads of
  ``place11724``.
- ir: 3.52% on VDD and 3.53% on VSS against 2.5%, worst at (83, 182) um,
  west of the tracker (4.95% and 5.00% on the earlier mesh).
- macros: passes, since the layout is made with the routed LEFs.
- drc (442 of 2,208 windows, 1 h 48 min): one rule beyond the stock ones,
  M5.W.3, four markers at x 113.62 um (y 184.75, 185.15, 333.25 and
  333.65 um), where the last branch nets to lanes 0 and 2 end on the
  lanes' clock pins in M5; 374,873 markers lie in the 18 rules that stock blocks break
  too.
- lvs, routing, grid, structure, crossings, equiv, rtl, mutants, bench,
  coverage, power, sdc, constrained, exceptions and goals pass; levels
  stays open, since neither partition has passed a whole run.

Verdict: SIGNOFF OPEN, 22 checks passed; open: gatesim, ir, drc, slack,
clocks, electrical, levels. ``make ir-sum`` on the three whole runs gives
3.74% on VDD and 3.75% on VSS flat against 3% (``runs/ir_sum_route5.txt``).

Project checks on every level's final database
----------------------------------------------

- ``make flat-timing`` (``runs/flat_timing_route5.txt``): func SS setup
  -87.4 ps (74 endpoints), hold -9.7 ps at SS and -25.0 ps at FF (the
  lane's pilot-store scan paths); across partition boundaries setup met
  and hold +22.6 ps at SS, -11.3 ps at FF on 60 endpoints from lane 2
  into the top level, where the partitions' views read -6.3 ps.
- ``make clock-report`` (``runs/flat_clocks_route5.txt``): insertion
  667.1 ps at SS against 595, flat skew 204.4 ps at SS and 151.7 ps at
  FF against 100 (732.3, 260.8 and 197.8 at 5676209).
- ``make shares`` (``runs/shares_route5.txt``): all 11 targets met; hold
  buffers 5.37% of cell area flat (top 7.50%), SLVT 15.59%.

- ``make scan-shift LEVEL=birjand_eq`` on the final database: 22 chains
  of both levels, 3,956 of the top level's scan flops and the partitions'
  chains traced, 129,656 bits compared, no mismatch (92 s), PASS.

Next
----

- Setup repair on the routed database in the ECO stage (the merge's
  fan-out chain and the south against band_east branches), and slew
  repair there, since the flow repairs slew only at global route.
- The ECO's routing: find why a pass over 271 nets takes as long as one
  over the whole level.
- The M5.W.3 markers: the last branch nets to lanes 0 and 2
  (``clock_u_lane0_2_net``, ``clock_u_lane2_2_net``, no non-default rule)
  end on the lanes' clock pins in an M5 piece whose width the deck
  rejects; lanes 1 and 3 may hold the same in windows not drawn.
