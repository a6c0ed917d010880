routed_repair
=============

Repair of the routed top level ``birjand_eq`` from ``birjand_eq_route5``'s
``8_route`` database, on a copy, at four threads. The lane was not run.

Cause of the slow ECO routing
-----------------------------

The hold ECO of ``birjand_eq_route5`` added 136 cells and 271 nets, and its
detailed routing then took about 25 minutes a pass. The detailed router is
not incremental. Each call reads the guides of every net, assigns tracks to
all of them and runs its fixed schedule, whose first passes rip up and
route again every net in every window of the die:

.. list-table::
   :header-rows: 1

   * - figure
     - first routing (8 threads)
     - hold ECO (10 threads)
   * - guides read
     - 226,812
     - 227,757
   * - pass 0 / pass 1 (min)
     - 31.7 / 33.3
     - 24.7 / 26.5
   * - total wire length in pass 0
     - whole design
     - 777,435 um, the whole design

The router's hidden single-step mode did not help. Its rip-up mode 3
behaved as the full rip-up, and the marker-driven modes routed none of the
unrouted nets, since an unrouted net raises no marker. ``detailed_route``
in this build has no option that limits it to a region
(``help detailed_route`` and the command's Tcl body list none; the box of
``detailed_route_debug`` only selects what is drawn or dumped).

Held nets lost their wires
--------------------------

``route_changed`` marks every routed net that the repair left alone as
special for the router's call, so that only the changed nets are routed.
The first version failed on its own check because held nets came back
without wires. On a copy of the ECO's database before detailed routing
(``eco_grt.odb``), the router's set-up and write-back alone, with no
routing pass, removed the wires of all 20,915 held nets: 20,449 signal
nets and 466 clock nets, 30 of them with a non-default rule, on partition
pins or not, on cells of changed nets or not. The cause is not a class of
nets but the method. The router reads only the special wires of a special
net and ignores its regular wire, then destroys that wire on write-back.

This also means the first version never routed against the held wires.
Its fixed-shape counts were those of an empty design (M2 56,982 shapes,
M3 74,868), and its "0 violations" were counted without 20,895 nets'
wires in view. A whole-die ``drt::check_drc`` on the restored database,
which could have confirmed that, grew past 17 GB in 6 minutes and was
stopped.

Fix
---

``hold_nets`` in ``flow/common/eco.tcl`` now gives each held net a special
copy of its wire for the call, one special box for each segment, via and
patch as the wire path iterator gives them. It keeps the wire itself
aside as the net's global wire, which the router does not read. With the
copies, the router's fixed-shape counts rose to those of the routed
design (M2 295,152, M3 304,829). ``release_nets`` then removes the copies,
puts each kept wire back, and counts what the router left on held nets.
The stage compares every held net's wire, opcode by opcode, with a record
taken before the call, and fails if one differs. It also fails if the
router rewrote a held net's wire, if a kept wire is gone, if the router's
violation report is missing, if a changed net has no wire, or if router,
antenna or placement violations remain.

With the held wires in view, a second fault showed. The router could not
clear 31 violations in passes 2 to 5, which points at new cells placed
under held wires that it may not move. ``nets_over`` now adds to the
routed set every net with an M1 or M2 segment, or a V1 or V2 via, within
0.1 um of a changed cell. This fix rests on that inference, since the
first run was stopped before the router wrote its violation report.

The repair runs at ``ECO_THREADS`` (4) whatever ``NUM_CORES`` is, and at
most ``ECO_ROUTE_ITERATIONS`` (now 6) router passes. The seventh pass, on
stubborn tiles, took 13.9 GB at 30% in the first run.
All four mode and corner checks now run before the stage fails on any.

Results
-------

``make -f flow/birjand_eq/rules.mk TOP_STAGES=1 NUM_CORES=4 -o
build/birjand_eq/8_route.odb build/birjand_eq/9_eco.odb``. Repair figures
are as before and the same in both runs (func flow constraints, SS and FF,
new nets on wire-load estimates):

.. code-block:: text

   eco before: setup -87.4 ps, hold -7.7 ps (SS -7.7, FF -6.3), hold TNS -48.4 ps, 27 hold endpoints below zero
   eco before: 64 slew and 0 capacitance violations
   eco slew and capacitance repaired: 34 slew and 0 capacitance violations
   eco hold repaired, new nets unextracted: setup 12.9 ps, hold 5.0 ps (SS 6.7, FF 5.0), hold TNS 0.0 ps, 0 hold endpoints below zero
   eco: 3687 hold buffers, 7.77% of cell area

.. list-table::
   :header-rows: 1

   * - figure
     - first version (held wires unseen)
     - run 1 (held copies)
     - run 2 (with nets over changed cells)
   * - nets routed / held
     - 310 / 20,893
     - 310 / 20,893
     - 739 / 20,464
   * - pin access (min)
     - 1.5
     - 2.4
     - 4.8
   * - pass 0, pass 1 (min)
     - 10.4, 13.7
     - 12.7, 17.6
     - 22.2, stopped at 20% after 6.8
   * - violations after passes 0 to 5
     - 11, 0
     - 183, 57, 54, 32, 31, 31
     - 894, then 719 at 20% of pass 1
   * - outcome
     - held wires lost
     - stopped in pass 6 at 13.9 GB
     - stopped for the deadline, 11.2 GB peak

Run 1 held the 20,893 nets by their special copies and read them as
fixed shapes. Its routing did not converge: 31 violations were left after
pass 5, the stubborn-tile pass grew to 13.9 GB and it was stopped, so the
router wrote no violation report and which nets the 31 touch is not known.
Run 2 added 429 nets over the changed cells, which more than doubled the
routed set and made pass 0 slower (22 min) with 894 violations. It was
stopped in pass 1 to meet the deadline. No run wrote ``9_eco.odb``, so
there are no routed figures, no extraction of a repaired database and no
mode and corner checks. Run 1 took 43 min and run 2 42 min before they
were stopped.

Slew violations left after repair
---------------------------------

The test_mode net (``south_test_mode13959/A``, 624 ps) and the merge's
fan-out (``u_merge/net11724``, 15 pins, 520 ps) are repaired: neither is
among the 34 pins left. The 34 are loads of 2- to 5-pin nets with long
routes, driven by strong cells (``BUFx16f``, ``INVx13``, ``BUFx10``), at
321 to 487 ps against a 320 ps limit, and no driver or net is don't-touch.
``repair_design`` finds slew at the loads from the extracted parasitics
but plans its buffers on its own wire estimate (EST-0027, no estimated
parasitics), which sees no violation on these wires, so it leaves them
as they were. A fix in the repair would give ``repair_design`` wire
estimates from the global routes (``estimate_parasitics
-global_routing``) or a ``-max_wire_length``. Neither was tried, and the
checks fail on these 34 pins until one is.

The lane
--------

The lane's stage (``11_eco``) makes only threshold swaps of the same
footprint, so no net needs routing again and it needs none of these
procedures today. Its -25 ps of hold at FF on the pilot-store scan paths
is not closed by swaps, so it needs hold buffers, and with them
``place_changed``, ``nets_of``, ``nets_over`` and ``route_changed``. These
read nothing of the top level and could be called there as they are. The
lane was not run.

What was not done or checked
----------------------------

- The stage has not passed. Routing of the changed nets against the held
  wires has not reached zero violations, and whether the nets over the
  changed cells bring it there is open. The next step is a run with
  ``-drc_report_iter_step 1`` to see which nets the violations touch.
- The new failures were each seen to fail once on a copy of the ECO's
  database before detailed routing, with the router's call replaced by a
  stand-in that damaged one held net: no violation report ("the router
  wrote no violation report"), a held net's wire rewritten ("rewrote the
  wires of 1 held nets"), a kept wire altered ("1 held nets differ from
  their wires before routing: net21") and a kept wire removed ("the kept
  wire of held net net21 is gone"). With the router's set-up and
  write-back only, the unrouted check failed on all 271 changed nets. The
  failure on remaining router violations and the run of every check
  before the stage fails were not seen.
- ``nets_over`` rests on an inference, and its margin and layers were not
  tuned. Clock nets over a changed cell are routed again with the rest.
- The held nets' guides and every access point are removed from the
  database during the repair.
- The 34 slew violations have no fix, and the checks would fail on them.
- The lane's routed database was not repaired.
- Parasitics of new nets in the repair session are wire-load estimates
  (EST-0027), so the figures before routing are estimates.
