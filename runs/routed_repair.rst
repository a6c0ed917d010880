routed_repair
=============

Repair of the routed top level ``birjand_eq`` from ``birjand_eq_route5``'s
``8_route`` database, on a copy, at four threads. The lane was not run.

Cause of the slow ECO routing
-----------------------------

The hold ECO of ``birjand_eq_route5`` added 136 cells and 271 nets, and its
detailed routing then took about 25 minutes a pass. The ECO's own steps were
incremental: ``global_route -start_incremental`` and ``-end_incremental``
routed only the dirty nets, and only the wires of nets on new cells were
removed. The detailed router is not incremental. Each call reads the guides
of every net, assigns tracks to all of them and runs its fixed schedule,
whose first passes rip up and route again every net in every window of the
die. The ECO's log and the first routing show the same work:

.. list-table::
   :header-rows: 1

   * - figure
     - first routing (8 threads)
     - hold ECO (10 threads)
   * - guides read
     - 226,812
     - 227,757
   * - wires in track assignment (vertical / horizontal)
     - 98,380 / 75,888
     - 98,748 / 76,122
   * - pass 0 / pass 1 (min)
     - 31.7 / 33.3
     - 24.7 / 26.5
   * - total wire length in pass 0
     - whole design
     - 777,435 um, the whole design

Pin access also ran over all 33,494 instances each call (1 min 41 s at ten
threads, 5 min 43 s at four), and the stage's retry after DRT-1231 started
the whole call again. The partitions' obstructions and the region are not
the cause. A pass costs the same whatever the number of changed nets.

The router's hidden single-step mode was tried on a copy of the ECO's
database before detailed routing (``global_route -end_incremental`` done,
271 nets without wires). Its rip-up mode 3 behaved as the full rip-up (48
violations at 10% of pass 0, as in the ECO, 7 min 32 s at four threads, 15.6
GB, stopped). The marker-driven modes 0 and 2 took 0 s and routed none of
the 271 nets, since an unrouted net raises no marker.

Fix
---

``route_changed`` in ``flow/common/eco.tcl`` marks every routed net that
the repair left alone as a special net for the router's call, so that the
router reads its wires as fixed shapes and routes only the changed nets.
Their guides are removed first, since the router stops on guides of special
nets (DRT-0218). On the ECO's database the router then read 289 nets, pin
access took 1 min 10 s, and pass 0 took 3 min 43 s with 3 violations, 0
after pass 1, peak 3.9 GB, against an estimated 70 min a pass at four
threads before.

Two faults remain with this method. With the access points of the first
routing left in the database the router crashed writing its access points
(``dbITerm::setAccessPoint``). With them removed it finished (635 s in all,
0 violations), but the held nets came back without wires, which
``route_changed`` now detects and fails on. Running ``pin_access`` first
with all nets regular does not help, since the router keeps the nets it read
then and routes everything again (47 violations at 10%, stopped).

The stage
---------

``make`` builds ``9_eco.odb`` in sessions: extraction of ``8_route``,
repair, extraction of the repaired database, then a check of each of
func and shift at SS and FF. The repair session repairs slew and capacitance
(``repair_design``, with test_mode's case lifted), setup by threshold swaps
and sizing only (``ECO_SETUP_PASSES``), and hold by buffers under the share
cap. Only the changed cells are legalized. The nets on cells that were added,
resized or moved are routed again (at most ``ECO_ROUTE_ITERATIONS``
passes). The stage fails if a changed net has no global route, a held net's
wires change, a changed net stays unrouted, or any router, antenna or
placement violation remains. A check fails if hold is below zero, if slew
or capacitance violations remain, or if setup at SS falls below the routed
database's figure (func) or zero (shift). ``.DELETE_ON_ERROR`` then removes
``9_eco.odb``.

Results
-------

``make -f flow/birjand_eq/rules.mk TOP_STAGES=1 NUM_CORES=4 -o
build/birjand_eq/8_route.odb build/birjand_eq/9_eco.odb`` on a copy of
``birjand_eq_route5``'s routed database. The repair session's figures
(func flow constraints, SS and FF loaded; routed nets from extraction,
new nets from wire-load estimates):

.. code-block:: text

   eco before: setup -87.4 ps, hold -7.7 ps (SS -7.7, FF -6.3), hold TNS -48.4 ps, 27 hold endpoints below zero
   eco before: 64 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 13 buffers in 43 nets.
   eco slew and capacitance repaired: setup -28.3 ps, hold -7.7 ps (SS -7.7, FF -6.3), ...
   eco slew and capacitance repaired: 34 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   eco setup sized: setup 12.9 ps, hold -7.7 ps (SS -7.7, FF -6.3), ...
   [INFO RSZ-0032] Inserted 138 hold buffers.
   eco hold repaired, new nets unextracted: setup 12.9 ps, hold 5.0 ps (SS 6.7, FF 5.0), hold TNS 0.0 ps, 0 hold endpoints below zero
   eco: 3687 hold buffers, 7.77% of cell area
   eco: 153 cells added, resized or moved, 310 nets to route again
   eco: routing 310 nets, 20893 routed nets held

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - after repair, before routing (estimate)
   * - setup at SS (ps)
     - -87.4
     - +12.9
   * - hold, SS / FF (ps)
     - -7.7 / -6.3
     - +6.7 / +5.0
   * - slew violations
     - 64
     - 34
   * - hold buffers (share of cell area)
     - 3,549 (7.50%)
     - 3,687 (7.77%)

The setup gain comes from the slew repair's buffers on the merge's
fan-out net, but these new nets are timed on wire-load estimates, so it is
not a routed figure. 34 slew violations are left, so the checks would fail
on them even with the routing fixed; which pins they are was not looked at.

The router read 326 nets (20,895 held as special). Pin access took
1 min 32 s, pass 0 10 min 26 s with 11 violations, pass 1 13 min 40 s with
0, 24 min 7 s in all at a peak of 7.5 GB, on a machine with a load of
about 9. The stage then stopped, as it should:

.. code-block:: text

   Error: eco.tcl, 226 eco: the router changed wires of held nets
   make: *** [flow/birjand_eq/rules.mk:120: build/birjand_eq/9_eco.odb] Error 1

The stage took 28 min 40 s and wrote no ``9_eco.odb``. This is the failure
on a bad input that the held-net check was meant to catch. The routed
figures, the extraction of the repaired database and the four checks are
therefore still to come. A pass over the changed nets alone still visits
every window of the die, so it is bounded in time but not short (4 to 14
minutes here, depending on the load).

What was not done or checked
----------------------------

- The lane's routed database was not repaired. Its stage
  (``11_eco``, threshold swaps) is unchanged.
- No repaired database passed the stage, so the four mode and corner checks
  and the slew, setup and hold aims were never run on one. The held-net
  check failed once, on the router's output above. The other failures
  (unrouted net, missing global route, violations, the checks' aims) were
  not seen to fail.
- The held nets' guides are removed from the database during the repair.
- Parasitics of new nets in the repair session are wire-load estimates
  (EST-0027), so the figures before routing are estimates.
