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

Routing in rounds and the long routes
-------------------------------------

Same copy of ``birjand_eq_route5``'s ``8_route``, four threads for every
OpenROAD session, one session at a time, on a machine shared with other
work.

Slew on the long routes
~~~~~~~~~~~~~~~~~~~~~~~

After ``repair_design``, 30 nets still had loads over 320 ps. Each spans
130 to 173 um from its driver to its farthest load (the merge's
``place88xx`` fan-out buffers, the fetch and intake inverters on
``dat_data`` and ``pil_data``, and the ``wire138xx`` repeaters). The stage
now gives each of them to the resizer's single-net repair
(``rsz::repair_net_cmd``) with a wire limit of half that span and a 40%
slew margin. That added 2 or 3 buffers a net, and the flow's own
estimate then had setup at +12.9 ps without any sizing.

Measured routing methods
~~~~~~~~~~~~~~~~~~~~~~~~

All four methods start from the same repair: 215 cells added, resized or
moved, 395 nets to route, 20,872 routed nets left as they were.

.. list-table::
   :header-rows: 1

   * - method
     - measured
     - outcome
   * - plain incremental round, every wire kept
     - ``birjand_eq_route5``'s hold ECO at ten threads: passes 0 and 1
       took 24.7 and 26.5 min (450, then 126 violations)
     - not bounded. Every pass of full rip-up routes the whole die again.
       It was not run again at four threads
   * - every wire destroyed, guides kept
     - the level's own routing: 1 h 17 min at eight threads
     - not run, since it is the first routing over again
   * - held nets, router's single-step mode (one full pass, then passes
       only where markers are)
     - full pass 14.5 min, 266 violations. The first marker pass had
       done 10% after 10.5 min at 17.4 GB
     - stopped. In this mode the marker passes do not skip clean windows
   * - held nets, the router's schedule to pass 5, in rounds
     - see below
     - round 1 left 39 shorts, round 2 stopped in set-up (DRT-0218)

The plain round was not measured again at four threads, since its
full-rip-up passes alone took over 50 minutes at ten threads on this
database. The single-step mode is undocumented, and its marker passes
behaved unlike those of the router's own schedule, so the stage does not
use it.

Rounds against the held nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every short that run 1 of the first version left paired a changed net
with a held one, and the held net cannot move. ``nets_over``, which
guessed those held nets from their distance to the changed cells, more
than doubled the routed set and slowed the first pass to 22 min, so it is
removed. ``route_changed`` now works in rounds instead. A round routes the
routed set against the held nets with the router's schedule to pass
``ECO_ROUTE_PASSES`` (5). If violations remain, every held net named as a
source in the router's report joins the routed set, loses its wire, gets
its guides back and is routed in the next round, up to
``ECO_ROUTE_ROUNDS`` (3). Guides of held nets are recorded before the
call and given back after it, so the database keeps them.

``make -f flow/birjand_eq/rules.mk TOP_STAGES=1 NUM_CORES=4 ECO_THREADS=4
-o build/birjand_eq/8_route.odb build/birjand_eq/9_eco.odb``, twice.
Round 1 was the same in both runs:

.. code-block:: text

   eco: 215 cells added, resized or moved, 395 nets on them to route again
   eco: round 1, routing 395 nets, 20872 routed nets held
   eco: the router removed the wires of 20872 held nets and rewrote 0, all put back
   eco: round 1 left 39 violations after 2021 s
   eco: 33 held nets in the violations are routed again: {u_broadcast/first_coef\[166\]} net13837 net13839 ...
   eco: round 2, routing 428 nets, 20839 routed nets held
   [ERROR DRT-0218] Guide is not connected to design for net dat_data\[190\]

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations, round 1
     - 266
     - 68
     - 61
     - 40
     - 39
     - 39
   * - minutes, second run
     - 14.4
     - 14.2
     - 0.8
     - 1.2
     - 0.4
     - 0.4

Pin access took 1.9 min more. The 39 left are shorts, 37 on M2 and 2 on
M3, each between a held net and a changed one (a cluster at x 222 um,
y 330 um, in the channel between the upper lanes, holds several).

Round 2 stopped as the router read its guides: for 21 of the 33 freed
nets it reported pins not covered by a guide (DRT-0215) and then
DRT-0218. The same guides served the level's first routing, and the ones
given back are equal to them. In a scratch session, with the same 33 nets
freed on the repaired database before any routing, the router's set-up
passed in 188 s with no such warning. A second scratch session made
two calls that stop after the router's set-up, the first with only the
changed nets routed and the second with the 33 nets freed: the first
passed in 109 s and the second failed with the same DRT-0215 and DRT-0218
on ``dat_data[190]``. The router thus keeps something of its first call
in the session, and the fix is one OpenROAD session a round, with the
database written between them. That was not tried. Both runs failed loudly and wrote no ``9_eco.odb``,
after 42 and 38 min.

.. list-table::
   :header-rows: 1

   * - figure
     - first version, run 1
     - rounds (second run)
   * - cells changed / nets routed in round 1
     - 153 / 310
     - 215 / 395
   * - slew pins left before routing, extraction of ``8_route``
     - 34
     - 30 nets repaired alone; not measured after routing
   * - setup / hold, flow estimate before routing (ps)
     - +12.9 / +5.0
     - +12.9 / +5.0 (SS +6.7, FF +5.0)
   * - hold buffers, share of cell area
     - 3,687, 7.77%
     - 3,687, 7.76%
   * - violations after the last pass
     - 31 after pass 5
     - 39 after pass 5 of round 1
   * - routing time
     - 43 min, stopped in pass 6
     - 33.7 min round 1, round 2 stopped in set-up

The stage's checks changed too. Setup must now be met at SS and FF in
both modes, since the repair no longer leaves the merge's miss; the
functional mode's allowance down to the routed figure is gone. Each check
also fails when more than 1% of the nets lack parasitics.

Not done or checked
~~~~~~~~~~~~~~~~~~~

- The stage has not passed. No repaired database was routed clean,
  extracted or checked, so slew, capacitance, setup and hold after the
  repair are known only as the flow's estimates before routing.
- Whether the 33 freed nets route clean in a second round is open. Next
  is one OpenROAD session a round, with the database written between.
- The residual slew repair has not been seen on extracted wires.
- The plain round was not run at four threads, and destroying every wire
  was not run at all.
- The stage's time is far above 40 minutes: one round takes 34 to 37 min,
  nearly all of it in the router's two full passes over the die.
