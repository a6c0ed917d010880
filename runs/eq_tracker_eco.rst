eq_tracker_eco
==============

The routed tracker (``eq_tracker_route``) missed setup at SS by 46.7 ps on
nine endpoints, eight of them the correlator's product registers
(``u_correlator/product_re_3[*]`` and ``product_im_3[*]``) and one the
engine's ``s1_multiplier[24]``, and hold at FF by 0.016 ps on one scan
path. All of these are closed by threshold swaps on the routed database in
the stage ``flow/common/eco.tcl``, which writes ``11_eco.odb`` between
detailed routing and the final stage. No cell moved and no wire changed.

Method
------

The stage opens ``10_route.odb`` with SS and FF loaded and the flow's
constraints, extracts parasitics as the final stage does and reads them
into both corners. Endpoints below zero are taken worst first. For each, every
cell on its worst path (launch and capture registers included) is tried in
the other flavours of its master, faster for setup and slower for hold. A
swap is kept only if the footprint is identical (outline, every pin shape
and every routing or cut obstruction, compared in the database, so that only
the implant differs), the master is not in the stage's don't-use list, and
neither check gets worse: the repaired check's worst and total slack may not
fall, and the other check may not fall below a 2 ps guard. The swap with the
largest gain at the endpoint is taken, or, when a parallel path holds the
endpoint, the one with the largest gain on the worst path. Each endpoint is
repaired to +2 ps or until no swap helps. The search stops after 8 minutes
for setup and 10 in all, and reports what is left.

The repaired database is extracted again in a session of its own, and then
checked in four sessions, one mode and one corner each: setup at SS and hold
at FF, in the functional and the shift mode, with sign-off's constraints.
Each session times every endpoint, takes the swaps back in place and times
them again. The check fails if an endpoint below zero lost slack or the
worst slack fell below zero. OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1, so the shift check holds
``test_mode`` at 0 and leaves the gates' enables free.

Sizing and buffering with an incremental route were not needed, and the
stage does not contain them.

Result
------

Fifteen swaps, 80 s of search. The stage took 14 minutes at 2 threads
(repair session 4.5 minutes, extraction 1, four checks 8), and final and
GDS 3 more.

.. code-block:: text

   u_correlator/_24384_       MAJx2 R -> SL     setup  -46.7 -> -34.6  product_re_3[68]
   u_correlator/place4849     BUFx10 L -> SL    setup  -23.4 -> -12.5  product_re_3[68]
   u_correlator/_24784_       NOR2x1 R -> SL    setup   -3.4 ->   5.0  product_re_3[68]
   u_correlator/_35437_       AO21x1 R -> SL    setup   -7.6 ->   3.0  product_im_3[69]
   u_engine/_33857_           OA21x2 R -> SL    setup   -5.1 ->  14.3  s1_multiplier[24]
   u_engine/s0_a_value[46]    SDFHx1 L -> R     hold    -0.0 ->   9.4  g_entry[66].entry_re[17]/SI

Fourteen swaps are for setup (eleven logic cells and two capture registers
to SLVT, one NAND2 from RVT to LVT) and one for hold, where the launch
register goes from LVT to RVT. That register's own D input loses 9.9 ps of
setup (to 14.9 ps at SS), the largest loss in the checks. The
whole list with the slack before and after each swap is
``reports/11_eco.txt`` in the build folder.

.. list-table::
   :header-rows: 1

   * - check
     - before (ps)
     - after (ps)
     - endpoints below zero
     - endpoints that lost slack
   * - setup, func, SS (OpenROAD)
     - -46.71
     - +0.76
     - 9 to 0
     - 65, largest 9.9 ps (``s0_a_value[46]``, now at 14.9)
   * - setup, shift, SS (OpenROAD)
     - +1,551.8
     - +1,551.8
     - 0 to 0
     - 65
   * - hold, func, FF (OpenROAD)
     - -0.02
     - +0.65
     - 1 to 0
     - 40, largest 5.8 ps (to 17.7)
   * - hold, shift, FF (OpenROAD)
     - -0.02
     - +0.65
     - 1 to 0
     - 40
   * - final stage, SS and FF
     - -46.7 / -0.0
     - +0.8 / +0.6
     -
     -
   * - sign-off, setup func SS
     - -46.7
     - +0.757
     -
     -
   * - sign-off, hold func and shift FF
     - -0.016
     - +0.646
     -
     -

Sign-off's slack check (``--only slack``, 4 minutes) passed all 36 items.
Its only failure is the pending row for the tracker's slack, which now has
nothing under it and must be removed. Its figures:

.. code-block:: text

   figures: period_ns=1.0172 setup_slack_ns=0.000757 hold_slack_ns=0.000646

Sign-off's lvs group (3 minutes) is as before the ECO: six of seven items
pass, and gds/wires still finds the 20 short M2 pieces that the stream of
the DEF drops.

The stage stops with an error on a bad input. Run on an empty build folder,
on a repaired database without its parasitics, and with a parasitics file
that holds only one net:

.. code-block:: text

   eco: routed database build/eq_tracker/eco_bad/10_route.odb is missing or empty
   eco: parasitics build/eq_tracker/eco_bad/11_eco.spef is missing or empty
   eco: parasitics missing for 77614 of 77328 nets

The limit is 1% of the nets, since 312 drivers on nets without wires are
unannotated in every extraction of this layout.

Run again on its own result, the stage made no swap (3.5 minutes), and
the FF check passed with the empty edit list. The check had read that list
as missing before, so that change came after the tracker's run above. It
touches only the case with no edits, and it makes ``11_eco.odb`` older than
``eco.tcl``, so the next ``make`` reruns the stage.

Left open
---------

Both checks are met by less than 1 ps (setup at ``s1_multiplicand[12]``,
hold at ``g_entry[22].entry_re[10]/SI``). These endpoints were not below
zero, so the stage did not touch them.

The lane's route (500 ps short) has not been run through the stage, so its
time bound and report of what is left are untried at that size. The top
level has its own final stage and does not run this one.

In this worktree ``make eq_tracker-final`` would rebuild from the clock tree,
because ``cts.tcl`` and ``clocked.tcl`` are newer than the copied
databases. The stage was therefore run as
``make -f flow/common/stages.mk LEVEL=eq_tracker NUM_CORES=2 -o build/eq_tracker/10_route.odb final gds``.

Not rerun after the ECO: sign-off's routing check (over an hour), DRC,
and every other sign-off group apart from slack and lvs. The swaps change
only the implant layers, which the routing check does not read.
