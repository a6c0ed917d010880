present_rtl_rebuild
===================

Session of 12-28. The build folder was empty at the start, so every level
was built again from the committed files: the lane to its global route,
the tracker of the present RTL to detailed routing and beyond, and the top
level on the partitions' clock-stage views to global route.

Clean rebuild
-------------

Stage times at four threads (the tracker's detailed routing at eight), end
times read from the stage logs:

.. list-table::
   :header-rows: 1

   * - level
     - stages
     - minutes
   * - eq_lane
     - synthesis to clock stage and its three timing views
     - 15
   * - eq_lane
     - global route with repair
     - 8
   * - eq_tracker
     - synthesis
     - 7
   * - eq_tracker
     - floorplan to placement
     - 14
   * - eq_tracker
     - repair, detailed placement and clock stage
     - 15
   * - eq_tracker
     - global route with repair
     - about 25
   * - birjand_eq
     - floorplan, grid, placement and clock stage
     - 6
   * - birjand_eq
     - global route, repair and second global route (one session)
     - 34

Runs at a fixed thread count repeat. The lane's clock stage read +20.4 /
-17.3 ps and its global route +28.6 / +5.0 ps after repair, as at aa017ec
and 870e48f; the tracker's synthesis gave 12,909.2 um2, its clock stage
-8.6 / -13.5 / +5.0 ps (setup WNS / TNS, hold) and its global route +5.2 ps
after repair with no overflow, as in ``builder_throughput``; its detailed
routing at eight threads counted the same violations after each of its
14 iterations (38,252, 7,087, 5,240, 526, 184, 148, 108, 76, 41, 21, 3, 1,
1, 0) and ended with no violation and no antenna violation, in 4 h 01 min
(19 h 38 min of CPU) at a peak of 33.9 GB (picture
``runs/pictures/eq_tracker_route4.png``; the databases of the two runs were
not compared). Its first ECO on its own extraction again read -35.21 ->
-6.71 ps setup at SS and -6.98 -> -0.54 ps hold at FF in the functional
mode and -8.06 ps hold at FF in shift mode on one endpoint, as in
``builder_throughput``. The routed repair's first round repeated its
repair (-6.4 / +5.0 ps on estimates, 144 cells, 1,029 nets) and stopped in
its routing's first iteration with DRT-1231 on the same pin as before
(``u_pilot_buffer/g_entry\[4\].entry_data\[39\]$_DFF_P_/SE``); the
second round took that pin from the log, routed 1,030 nets and went past
the stop: 4,793 violations after its first iteration, 1,811 at nine
tenths of its second at 05:23, and was stopped, still routing, at the end
of the session.

Routed repair in rounds
-----------------------

The tracker's routed repair stopped last time in its incremental routing
with DRT-1231 (a pin without an access point on an untouched net). The
stage now routes in rounds of a session each (``flow/common/fix.tcl``,
``FIX_ROUNDS`` 4). Round 1 repairs, saves the database with the planned
nets' wires removed (``12_fix_routing.odb``) and routes. A round that
stops reads the pins named in DRT-1231 from its log into
``reports/12_fix_access.txt``; the next round opens ``12_fix_routing``,
removes those pins' nets' wires as well and routes again. The lookup of a
pin (``access_pin_nets`` in ``flow/common/eco.tcl``) was run on the lane's
scan database: the name as the router writes it,
``bc_coef_q\[0\]$_DFF_P_/D``, gave the net ``bc_coef[0]``; an unknown
instance and an unknown terminal each stopped with an error. The make rule
was read with ``make -n``; the log pattern took the pin from the
DRT-1231 line recorded in ``runs/second_pass_partitions.rst`` and nothing
from another error.

Result merge
------------

The merge's path from the lanes' capture registers through the 4:1 select
to ``dmp_data`` crosses the die and had missed setup by 74.6 ps against the
global routes (``top_hub``, 988e37f). A select register now splits it
(db10192): merge unit bench UNIT PASS with a latency of 3 cycles (limit 4);
``signoff --only lock,design,bench,coverage,mutants`` at the top level
passes with 16 of 16 bench items and the same four mutant survivors as
before; ``make four-state`` passes; the workload run reads the first
result 23,249 cycles after the last pilot word is due and the slot
233,391 (limits 26,000 and 245,760); ``scripts/run_slot.sh`` reads
233,391 / 233,357 with first results 23,249 / 23,215; ``make stage-count``
on the synthesized netlists counts 3 cycles for the broadcast and at most
4 for the merge (``res_valid`` to ``dmp_data`` through the order logic),
within the limit of 4.

The placer put the 128 select registers beside the output registers at
the east end (x 417 to 454 um, y 124 to 148 um), not half way, so the
crossing still lies between the capture registers of lanes 0 and 2 and the
select register; against the global routes below, the select register's
worst input read +99.0 ps.

Top level at global route
-------------------------

Packing of 63d7743, partitions through their clock-stage views of this
session (the lane read through its routing view), four threads.

.. list-table::
   :header-rows: 1

   * - step
     - overflow (GRT-0096)
     - setup / hold against the routes
   * - clock stage (placement estimates)
     - 
     - +9.8 / +4.8 ps, 2,142 hold buffers
   * - first global route
     - 391
     - -69.3 (``dmp_valid``) / -48.9 ps
   * - repair (323 hold buffers), second global route in the same session
     - 1,317 (1,180 in the report)
     - -274.2 / -25.0 ps
   * - the same database routed in a new session
     - 233 in the report
     - -27.3 ps setup
   * - the stage of 918f57f: repair, then the second route in a session of its own
     - 340 (222 in the report)
     - -169.9 / -79.1 ps; +18.6 / +0.9 ps on estimates
   * - that database routed with 30 congestion rounds (probe, 57 min)
     - 232
     - -411.7 / -50.4 ps

The overflow of a congestion report is summed over its gcells and is
smaller than the router's own total (GRT-0096) for the same route: 250
against 391 for the first route. Thirty rounds move most of the remaining
overflow onto M7 (164 of 232) and detour nets, so more rounds are no way
to zero overflow here.

The overflow lies at the tracker's north-east corner and the band east of
x 350 um, y 120 to 140 um, where the broadcast's two stages (x 347 to
414 um) turn the 460 bits of each bus west and north, and along the band
at x 200 to 300 um. The worst setup endpoints against the last routes are
the merge's ``lane_res_pop[2]`` and ``[3]`` (-169.9 and -100.5 ps): the
order register at (341, 130) um selects the captured valid of lane 2 or 3
at y 278 um and the pop register stands by lane 2's pins at (229, 278) um,
so the path crosses the band twice. The worst hold endpoints are the
broadcast's first and second stages (-79.1 ps at ``first_coef[8]``).

Two placement probes on the same packing tried to clear the corner of
cells, in a scratch worktree outside the flow. A fence of the broadcast's
3,235 cells in the strip east of the tracker (x 406.5 to 437.1 um, y 6.5
to 123.1 um) stopped the global placer with GPL-0301 (a utilization of
32,320%, which was not followed further), and a placement blockage over
the band's east end (x 340 um to the die's edge, y 123.1 to 134.5 um) left
31 cells, broadcast registers and placement buffers among them, without a
legal site (DPL-0036). The band's east end holds cells that have no other
place near the tracker's pins, so the corner is for the next layout of the
tracker to relieve.

Merge's pop path
----------------

The pop registers depend on the captured valid of the lane that the order
selects. After global placement the merge's four captured valids and four
pop registers now move to its order register (337.7, 129.8 um) and are
legalized with the rest (``flow/birjand_eq/place.tcl``, dd010b2). Built
in a scratch worktree on the same partition views and copied into the
build:

.. list-table::
   :header-rows: 1

   * - step
     - overflow (GRT-0096)
     - setup / hold
   * - placement
     - 
     - +27.0 / +11.1 ps (estimates)
   * - clock stage, 2,130 hold buffers
     - 
     - +22.7 / +4.8 ps (estimates)
   * - first global route
     - 545
     - -66.5 / -82.7 ps against the routes
   * - after repair, second route in a session of its own
     - 583
     - +23.1 / -25.1 ps against the routes (hold TNS -3,099.9 ps);
       +18.6 / +0.9 ps on estimates

Setup is met against the final routes, the worst endpoints a select
register's input (+23.1 ps) and ``dmp_valid`` (+34.4 ps); the worst hold
endpoints are the intake's ``lane_credit_return[1]`` (-25.1 ps) and a
capture register of the merge (-17.5 ps). The overflow stays in the same
corner (x 350 to 450 um, y 100 to 140 um, and x 200 to 300 um along the
band); whether the move or the placement's other changes raised it from
340 to 583 was not separated.

Continuous integration
----------------------

``.ci/run`` from a clean clone with an empty HOME passed all 13 steps at
918f57f (about 21 minutes, beside the tracker's detailed routing) and at
0f34d09 (about 23 minutes, beside its first ECO and routed repair).
