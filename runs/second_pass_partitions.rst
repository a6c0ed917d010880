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

Clock stage and global route again
----------------------------------

Both partitions ran their clock stage and global route again from the
same placements, at 4 to 5 threads, with the fixes of commit c11af44.

The lane's seven late leaves had one cause. The tree builder left a few
flops on a buffer that also drove buffers of the level below, and the
balancing counted that buffer as a leaf, padded it twice for its flops and
so delayed its ten leaves by 50 to 75 ps. A probe of the chains from each
late leaf to the root showed it:

.. code-block:: text

   clkbuf_leaf_22_clk_regs    in 358.1 out 394.4 fo 13
   clkbuf_5_11__f_clk_regs    in 318.1 out 349.5 fo 10
   clock_leaf_pad_772         in 290.8 out 317.9 fo  2
   clock_leaf_pad_339         in 255.4 out 290.7 fo  2
   clkbuf_4_5_0_clk_regs      in 211.8 out 246.1 fo  7

Such flops now get a leaf of their own before balancing. On the tracker,
leaves fed one level up sometimes came later than before, through a long
wire to the upper buffer (366.6 ps before, 396.2 ps after), so a raised
leaf that comes later goes back.

.. list-table::
   :header-rows: 1

   * - spread over flops and memories, SS / FF (ps)
     - c0fc99a (lane), 4db363c (tracker)
     - c11af44
   * - lane, after balancing
     - 94.5 / 50.7
     - 51.5 / 30.4
   * - lane, after repair
     - 133.4 / 76.6
     - 85.6 / 56.4
   * - tracker, after balancing
     - 66.1 / 23.5
     - 39.9 / 23.4
   * - tracker, after repair
     - not reached
     - 45.1 / 27.9

The lane's spread after repair still holds 44 ps of intent: the memories
lead their drivers (283.9 to 297.7 ps against a flop mean of 335.0 ps) and
the output registers' leaves are late by design (up to 369.4 ps). Joining
the memories to the tree moved the flop mean from 324.0 to 334.6 ps.

The tracker's setup repair after the tree had not ended one iteration in
25 minutes in the first attempt. A stack trace showed it computing the
reconvergence credit of each check (``CheckCrpr::findCrpr``) and then the
slew estimates of buffer removal. Setup is now repaired without the credit
and without buffer removal, which ended in about 5 minutes. Without the
credit the tracker read -87.9 ps where it read -75.9 ps with it.

Against the global routes the lane's tree read 119.9 ps at SS and 95.4 ps
at FF, where placement estimates read 85.6 and 56.4 ps, and hold repair on
placement estimates left -52.1 ps at the pilot store's scan inputs. Gated
leaves in the pilot store came 59 to 88 ps later on the routes than
estimated. One of them stood 42 um east of its nine flops:

.. code-block:: text

   LEAF clkbuf_4_7__f_u_pilot_store/pilot_clk[2]  loads 9 bbox 50.9 x 3.2
        in 201.5 out 217.4 sink max 281.5 slew max 192.9   (FF, routes)
   net guides M2 21 M1 10 M3 14 M4 2

Every buffer that drives only flops now stands at its flops' centre (42
leaves moved on the lane). The same probe after that change still read
-54.6 ps at FF at ``pilot2[55]``, and its full clock path showed the two
causes on the routes: the net from ``clkbuf_leaf_1_clk`` to four clock
gates (65.5 fF) took 71.8 ps to the gate of ``pilot_clk[2]``, and that
tree's last leaf net 46.7 ps with a slew of 140.8 ps at the flop. Global
routing gives the clock's layers (M4 and M5) only to nets that drive
buffers (``GlobalRouter::isNonLeafClock``), so leaf nets and nets into the
clock gates run on M2 and M3, where the estimates give every clock wire
M5's resistance.

.. list-table:: lane at global route, against the routes
   :header-rows: 1

   * - trial
     - setup / hold (ps)
     - hold buffers (tree + global route)
   * - M5 estimates, hold repaired on them
     - -65.7 / -52.1 (``scan_en`` bound, pilot store scan inputs)
     - 2,356 + 796
   * - hold repaired against the routes
     - stopped after 15 minutes without one iteration; the repair
       re-routes the changed nets after every buffer (stack trace in
       ``RepairHold::makeHoldDelay``, ``updateDirtyRoutes``)
     - not ended
   * - M3's resistance for clock wires, leaves at their flops
     - -6.8 / -40.4, cells 71,839
     - 5,709 + 8,591
   * - M5 estimates, leaves at their flops, a buffer beside each clock
       gate (95dedb2)
     - -9.7 / -32.6, cells 70,000; tree 97.3 / 63.6 ps at SS / FF on the
       routes
     - 5,444 + 7,420
   * - as above, leaves with dummy loads moved too (8122abb)
     - -19.1 / -26.5, cells 70,033
     - 5,566 + 7,433

None of them is near enough to route, so the lane was not routed in this
pass. The estimates keep M5, and each clock gate now gets a buffer of its
own beside it, so that the long net into the gates drives buffers and is
routed on the clock's layers. On the last trial the worst hold path still
ended on a leaf 45 um from its eight flops: the builder had put a dummy
load (``clkload116``) on its net, so the leaf was not counted as driving
only flops and stayed beside the load at the tree's tap. Such leaves now
move with their dummy loads.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - tracker
   * - clock tree, setup / hold (ps, placement estimate)
     - +17.1 / +4.4
     - -53.8 / +4.1
   * - global route, setup / hold against the routes (ps)
     - see the trials above
     - -67.6 / +4.5
   * - global route overflow
     - 0 in every trial
     - 0
   * - cells after global route
     - 63,077 (M5), 71,839 (M3)
     - 102,209

The tracker's worst paths after global route are the builder's staging
registers (``g_staging[*].staging_entry``, -57.6 ps on placement
estimates), the correlator's products and the builder's accumulator, which
the flow's repair cannot close. They are logic depth at the register
stages and need a change in the RTL, so the tracker was not routed in this
pass.

Tracker of the pipelined RTL
----------------------------

The tracker was built again from synthesis with the pipelined correlator
and builder of commit a6e0e2d (``runs/tracker_pipeline.rst``) and the
clock stage of commit 8122abb, at 6 to 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - builder's datapath (4db363c, c11af44)
     - pipelined (a6e0e2d, 8122abb)
   * - detailed placement, setup / hold (ps)
     - -28.1 / -11.6 (correlator products)
     - -20.0 / -12.5 (``scan_en``'s flow bound into ``bc_coef``)
   * - detailed placement, TNS (ps)
     - -3,801.9
     - -705.5
   * - clock stage, setup / hold (ps, placement estimate)
     - -53.8 / +4.1
     - +4.9 / +4.7
   * - clock stage, spread over flops and memories, SS / FF (ps)
     - 45.1 / 27.9
     - 66.0 / 36.1
   * - hold buffers at the clock stage
     - not counted
     - 5,896
   * - cells after the clock stage
     - 101,911
     - 95,575

Its global route first stopped in the incremental routing after repair on
GRT-0228 (``Horizontal edge usage exceeds the maximum allowed ... usage=65535``),
a fault of the router's counters, so the tracker now repairs at global
route like the lane (setup on the first routes, hold on placement
estimates, then every net routed again). Against the routes it then read
-32.8 ps setup (TNS -2,680.8 ps) and -0.0 ps hold with no overflow and
105,995 cells; setup repair on the first routes stopped at -21.3 ps in the
shared reciprocal (``u_recip_share/u_reciprocal``), whose RTL did not
change, and hold repair on placement estimates added 10,396 buffers to the
clock stage's 5,896. The tracker was not routed in this pass.

Top level on the clock-stage views
----------------------------------

The top level's clock stage first stopped on its padding check, because
the tracker's view from its power-grid database has no clock tree, so its
clock pin carried every flop's clock pin and the branch to it read
1,901 ps. With both partitions' views from their clock-stage databases of
this pass (``abstract_8_cts``, whose LEFs equal those that the top level
was placed on), the top level's tree was built on the placement of commit
bc1f65f. Its registers arrive at about 695 ps at SS after padding, against
the requirements' 595 ps, because the latest group of the top level's own
registers (the rows between the lanes, 687.8 ps) sets the target of every
branch:

.. code-block:: text

   SS arrival at the registers after padding and legalization
   lanes           695.0 ps
   u_tracker       692.9 ps
   band_west       699.5 ps
   band_east       684.1 ps
   south           687.8 ps
   column          693.1 ps
   rows            683.4 ps

Hold at FF then read -167.3 ps (the merge's ``result_data`` registers
behind the lanes' outputs), and the repair stopped at its buffer limit
with 4,043 buffers and -39.0 ps left (RSZ-0060). The pads balance the
branches at SS only, and the top level's wire-heavy branches scale less
from SS to FF than the partitions' trees. Global routing then left 7,390
overflows, about 80% of them between x = 200 and 400 um and y = 100 and
150 um, in the 11.88 um channel over the tracker where the broadcast and
merge buses meet the hold buffers. Its hold repair against the routes had
not ended one iteration after 20 minutes and was stopped. The top level
waits for a tree that is balanced at both corners and shorter than the
limit, and for its buses to cross the partitions on M6 and M7.

Lane: the clock pin off its track
---------------------------------

The lane's first detailed routing of this pass, from the global route of
8122abb at 6 threads, stopped in its first pass after 24 minutes:

.. code-block:: text

   Failed to find a path between pin clk and source aps:
   ( 381 362 4 ) (Idx) / ( 108252 3990 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 107730 0 ) ( 111720 3990 ).

The clock pin had been made one M5 width wide (24 nm) for M5.W.3 and was
placed at the die's middle, x = 108.216 um, while the M5 tracks lie at
0.012 + 0.048 k um: the pin covered half a track, and the router found no
access to it. At twice the width (the first pass) it covered a whole track.
The floorplan now puts the pin on the nearest M5 track (108.204 um,
7e0f562), and the lane was built again from its floorplan at 5 threads.
The 12 nm shift changed the placement: after the clock stage the lane read
+23.1 ps setup and +4.7 ps hold with 1,927 hold buffers (5,566 before), its
flops and memories spread 49.9 / 35.5 ps at SS / FF after balancing and
99.3 / 58.2 ps after repair (43.8 / 25.4 and 83.8 / 42.2 before), flop mean
364.3 ps at SS.

Lane: hold repaired against the routes
--------------------------------------

Against the global routes the clock's leaf nets run on M2 and M3, while
the estimates that hold repair used give clock wires M5's resistance, so
hold met on the estimates and missed on the routes. Hold repair with the
routes as the parasitics' source routes again after every buffer and did
not end. Three probes on the lane's databases of 8122abb, each at 1 or 2
threads:

.. list-table::
   :header-rows: 1

   * - repair after the first global route
     - hold buffers at global route
     - setup / hold against the final routes
   * - setup on the routes, hold on placement estimates (mode 2, the flow
       until now)
     - 7,433
     - -19.1 / -26.5 ps
   * - setup and hold against the first routes' parasitics written as SPEF
       and read back, changed nets estimated from placement
     - 8,750
     - -278.3 / -19.0 ps (setup collapses on the pilot store's
       ``fill_position`` paths, 300 ps wires after routing again)
   * - setup on the routes as in mode 2, then hold against the routes'
       parasitics read back (mode 3)
     - 8,765
     - -5.6 / -8.3 ps

A fourth probe read the clock nets alone from the routes and the data nets
from placement estimates: the model read -27.2 ps hold where the routes
read -26.5, but hold repair in it put buffers on paths whose setup only the
routes show (-46.9 ps after routing again). With the routes' parasitics
read back, 386 drivers of 64,005 (nets without wires) stay unannotated; the
stage fails above 1%. Mode 3 is the lane's global-route repair from
736fdc3; the tracker keeps mode 2, whose hold met against its routes.

Top level: clock nets and the merge's registers
-----------------------------------------------

Two causes of the top level's 695 ps showed in the clock stage's database
of c11af44 (probes on ``6_cts``, one thread):

- The trunk, branch and pad buffers are inserted by the flow's own script,
  and their nets kept the signal type. The estimates then gave them the
  signal resistance whatever ``set_wire_rc -clock`` said (M5, M6, M2 or
  explicit values all left the lanes' clock pins at 332 to 337 ps), and
  global routing gave them any layer. Each 100 um of trunk took about
  57 ps at SS. These nets are now marked clock nets, the top level's clock
  layers are M6 and M7 and its estimates use M6's resistance (61% of M5's
  per um): the lanes' clock pins are reached at 226 to 229 ps.
- The merge's registers that placement put in the strip east of the lower
  lanes, just above the band, were counted with the row channel's group.
  Its tree reached them over a leaf net of about 375 um, at 808 ps at SS.
  The strips beside the lower lanes now belong to the band groups.

On the same placement and the same partition views (``abstract_8_cts``,
the lane's from its clock stage of 01:05 and the tracker's from before its
pipelining), at one thread, e77a1a5:

.. code-block:: text

   SS arrival at the registers before padding, target 612.5 ps
   lanes           612.5 ps   (701.9 with the nets untyped)
   u_tracker       593.6 ps
   band_west       468.4 ps
   band_east       416.2 ps
   south           367.2 ps
   column          269.7 ps
   rows            407.3 ps   (687.8 before)

   insertion to any sink on clk: 625.5 ps (limit 595 at SS)
   flat skew on clk: 142.4 ps (limit 100), from 483.1 to 625.5 ps
   FF: insertion 439.3 ps, flat skew 113.9 ps

The lanes' figure adds the lane's flop mean to its clock pin's arrival,
and the flow reads that mean from the lane's latest clock report
(364.3 ps, the rebuilt lane of 7e0f562), not from the report of the
database that the view was written from; c11af44's 672.2 ps read an
earlier report. A view must carry its own report (open). Hold then met at
the clock stage with 2,565 buffers (+5.0 ps; before,
4,043 buffers at the limit left -39.0 ps) and setup read +6.8 ps. The
padding overshoots by up to 13 ps (25 ps pads), and most of the flat skew
is the lane view's own spread, 257 to 385 ps at SS: the lane's tree must
meet its share before the top level can meet 100 ps.

A probe routed this tree globally (10 congestion rounds, no repair, two
threads): 7,288 overflows remain (M2 2,110, M4 1,784, M6 2,500, mostly
horizontal), 4,060 of them at x 350 to 400 um and y 100 to 150 um and
2,734 in gcells of no capacity over the tracker's edge. There the
tracker's outputs, the broadcast registers (x 406 to 433 um), the merge and
lane 1's south pins meet in the 11.3 um channel over the tracker. The
lanes' abstracts obstruct M1 to M5 over their whole area with their pins
inside the obstruction, so no bus can reach a lane's pin from M6 above it,
and the tracker is blocked to M7. Against these routes the lanes' clock
pins read 253 to 316 ps at SS (226 to 229 ps estimated), and setup and
hold read -154.3 and -142.4 ps before any repair.

Tracker: routed and signed off
------------------------------

The tracker of the pipelined RTL was routed from its global route of
90db13b at 8 threads in 2 h 25 min (07:03 to 09:28), with no violation and
no antenna violation at the end:

.. code-block:: text

   pass         0       1      2     3   4   5   6   7
   violations   27,720  4,373  3,076 67  12  10  10  0

The routed repair stage (threshold swaps) took 39 swaps and its own checks
against the extracted routes read, before and after:

.. code-block:: text

   eco: 39 swaps, setup -21.1 -> 4.9 ps, hold -6.00 -> 0.03 ps
   eco check func ss: worst 7.20 -> 7.20 ps, 0 below zero -> 0
   eco check shift ss: worst 32.44 -> 58.54 ps, 0 below zero -> 0
   eco check func ff: worst -6.00 -> 0.03 ps, 36 below zero -> 0
   eco check shift ff: worst -6.00 -> 0.03 ps, 36 below zero -> 0

(the stage's -21.1 ps is the flow's own bound on ``scan_en``, which
sign-off's modes replace). The final stage read +4.9 ps setup and 0.0 ps
hold. Its first whole sign-off run in both modes (10:02 to 10:58, -j 6,
e77a1a5) passed every check but one: the RTL comparison now passes, so its
pending row had nothing left failing and the run ended FAIL on that row
alone. The row was removed (276e0f6) and the run repeated; its report is
``runs/signoff_eq_tracker_route2.txt``. It ended SIGNOFF PASS with 27
checks passed (11:00 to 12:02, 276e0f6): setup +7.2 ps at SS, hold
+0.03 ps at FF, IR 0.19%, skew 49.1 ps, clock slew 28.7 ps, DRC with no
marker beyond the stock rules, mutants 86.7% / 80%. The routed layout is
``runs/pictures/eq_tracker_route2.png`` (drawn from the final DEF, fill
included).

Lane: routing the rebuilt lane
------------------------------

The rebuilt lane's global route with mode 3 (7 threads, 736fdc3) read
-64.8 ps setup (TNS -7,189.6 ps) and -17.8 ps hold against the final
routes, no overflow, 73,997 cells with 11,372 hold buffers added at global
route. Every setup miss is a ``SE`` pin on ``scan_en``'s flow bound of
2400 ps from the port, a chain of some 40 buffers of the enable's tree
plus two hold buffers at the port; sign-off holds ``scan_en`` at 0 in its
functional mode and times it at the 5 ns shift clock in shift mode. The
first placement (8122abb, same script) read -5.6 / -8.3 ps: the 12 nm move
of the clock pin changed the placement and tree enough to move these
figures by tens of ps. Detailed routing then ran at 7 threads from 09:36:

.. code-block:: text

   pass         0       1      2      3      4      5      6
   violations   25,627  6,587  5,265  2,026  1,687  1,469  1,351
   minutes      40      35     38     26     22     ~18    ~12

It was stopped in pass 7 at 12:13, before the session's end, with no
database written: at about 10% fewer violations a pass it would not have
reached zero within its 10 passes. The first pass's lane went from 21,218
to 0 in eight passes; this layout took 11,372 hold buffers at global
route (73,997 cells) at the same reserve of 0.15. Where the remaining
violations lie was not read. The minutes are from the router's log, pass 5 and 6 estimated
from the log's times.

Lane: where the hold buffers came from
--------------------------------------

A count of the stopped lane's 16,795 hold buffers by the pin that each
chain ends on gave 12,526 on scan-in pins, 2,374 on data pins and 1,704
on nets that fan out; 6,900 of them stood in the lowest 10 um of the lane,
at its port registers. Global-route repair (mode 3) ran hold repair
without the reconvergence credit, which had been turned off for setup
repair only. Without it every flop-to-flop path pays the 5% derates over
its common clock path twice, about 19 ps at FF on a 190 ps tree, so that
8,500 endpoints read as hold misses (TNS -62,830 ps) and 11,372 buffers
went in at global route. Hold repair now runs with the credit (e4929ab),
as sign-off does. On the same clock stage it found 1,778 endpoints and
added 2,953 buffers, 57% utilization against 59%.

Against the new routes one pilot memory then read -71.1 ps of hold at FF
on its address pins. Its clock came through two repeaters that the lead
loop had put on the straight line from a buffer in another channel, across
two memories; the legaliser pushed one to the far side, and the global
route went round the memories (29 M2, 42 M4 and 14 M5 guides), so that
the memory's clock arrived 187 ps after its buffer's input at FF while the
estimates read the lead as met:

.. code-block:: text

   42.2  109.2 ^ clock_memory_2_repeater_1/Y (BUFx12_ASAP7_75t_L)
   21.4  130.7 ^ clock_memory_2_repeater_2/Y (BUFx12_ASAP7_75t_L)
  187.2  317.8 ^ clock_memory_2/Y (BUFx2_ASAP7_75t_R)
   50.0  374.9   library hold time
  -71.1   slack (VIOLATED)

A memory's link now takes only sources with an L-shaped path that crosses
no macro, and its repeaters stand on that path (a308022); a memory without
such a source within reach stops the stage. The clock stage and global
route were run again at 8 threads:

.. list-table::
   :header-rows: 1

   * - lane, clock stage of 7e0f562's placement
     - hold buffers at global route
     - setup / hold against the final global routes
     - flops and memories after repair, SS / FF
   * - hold repair without the credit (736fdc3)
     - 11,372
     - -64.8 / -17.8 ps
     - 102.9 / 58.9 ps
   * - with the credit (e4929ab)
     - 2,953
     - -83.4 / -71.1 ps (the memory above)
     - 102.9 / 58.9 ps
   * - and memory links on clear paths (a308022)
     - 1,766
     - -56.1 / -18.2 ps
     - 82.1 / 59.1 ps

Every setup miss in the last row is again a ``SE`` pin on ``scan_en``'s
flow bound; the hold misses (30 endpoints at FF, none at SS) are scan-in
pins in the pilot store, whose repair read +5.0 ps against the first
routes' parasitics before every net was routed again.

Lane: routed, repaired and signed off
-------------------------------------

The lane of a308022 was routed at 8 threads in 1 h 10 min with no
violation and no antenna violation (the stopped run of 736fdc3 had 1,351
left after seven passes):

.. code-block:: text

   pass         0       1      2      3    4  5  6
   violations   20,844  3,009  2,151  130  1  1  0
   minutes      20      24     15     8    1  0  1

The threshold swaps of the routed repair (37 swaps) read, against the
extracted routes with the flow's constraints:

.. code-block:: text

                 setup_wns  setup_tns   hold_wns   hold_tns
   before             -7.2      -76.7     -29.33    -131.65
   after              17.7        0.0     -18.43     -21.57

A whole sign-off run on that final database (15:24 to 15:58, -j 5, commit
a308022 with the fix stage not yet written) passed 23 checks and left
five:

.. code-block:: text

   slack    output_setup/func/SS -1.57 ps, scan_out[2] from u_result_buffer/out_word[49]
            hold/func/FF and hold/shift/FF -18.43 ps, store_write_data[125] to pilot1[42]/SI, 3 endpoints
   clocks   slew at TT 112.6 ps at pilot1[42]/CLK, 7 of 8,095 pins over 60 ps
   electrical  slew over 320 ps on 84 pins at SS, worst 392.8 ps at u_pilot_store/_3943_/A2
   ir       VSS 0.479% (at most 0.3%) at clkbuf_leaf_1_clk and clkbuf_2_1_0_clk_regs, (91.8, 59.4) um
   record   figures of the first pass (cell area, power, endpoints, wire length, the top bench's cycles)

The routed lane is ``runs/pictures/eq_lane_route4.png`` (drawn from the
final DEF of a308022, fill included): the four pilot memories and the
exponent memory along the north edge west of centre, the covariance
memory in the north-east corner, logic below them and along the south
edge's pins.

The hold miss is the capture side: the last 36.8 ps of pilot1[42]'s clock
is leaf wire, with 110.7 ps of slew at FF, the same pin as the clock-slew
miss. The scan-out path runs 200 um from the chain's last register, in the
result buffer, to its pin at the lane's west end. The IR hot spot is the
end of a row beside a pilot memory, where two BUFx12 of the tree stand on
the rail's last stretch.

A routed repair stage (``12_fix``, flow/common/fix.tcl) now follows the
swaps: the scan-out chains' buffers take the fastest flavour, register
clock pins over 55 ps of slew at SS get a clock buffer beside them, clock
buffers within 3 um of a macro's side move 6 um away from it, then slew,
setup and hold are repaired and the changed nets routed again. On the
lane it split 7 clock pins off their leaves, moved 26 clock buffers,
swapped 10 scan-out buffers and read +5.01 ps hold on estimates for the
new nets, with 297 cells changed and 577 nets to route again. Its routing
went 1,670 and 303 violations in two passes (36 minutes at 6 threads) and
stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_data_buffer/g_entry\[6\].stored\[153\]$_DFF_P_/D does not have access point

The register beside a new cell kept its old wires while its pin's access
changed. The stage now routes again the nets of every cell within 0.5 um
of a changed one in its row as well (860 cells, 1,881 nets in all). That
run went 5,503 and 476 violations in two passes (44 minutes at 8 threads)
and stopped in the third on the same pin, so rerouting the neighbours'
wires is not the cure, and the lane has no repaired database. A probe of
the stage up to its placement found no changed cell within 2 um of that
register (its row and the rows above and below), so the pin belongs to an
untouched net that the router rips up in a later pass without having
computed its access, as the kit's notes describe for ECO routing. The
next attempt routes the named nets again in a session of their own, or
destroys every wire and routes from the guides (the lane's whole routing
took 70 minutes).

Tracker: clock stage and global route on the present flow
---------------------------------------------------------

The tracker's clock stage and global route were run again with the flow
of a308022 at 3 threads (from its placement of the pipelined RTL). The
clock stage added 5,906 hold buffers (5,896 before); global-route repair,
now with the reconvergence credit, found 17 endpoints and added 17 hold
buffers where it had added 10,396 (95,633 cells, 12,998.4 um2, 59%).
Against the final global routes it reads -84.6 ps setup (TNS -9,353.3 ps,
not yet read) and -2.2 ps hold. Its detailed routing (7 threads, with a
raised OOM score so that it would go first) was killed by the kernel at
26 GB in its first pass, while the lane's repair stage routed beside it,
so the tracker has no routed database of the present flow.

Top level: more congestion rounds
---------------------------------

The top level's global route of e77a1a5's clock stage was run again with
30 congestion rounds instead of 10 (one thread, 13:27 on). It did not end
its rounds with the overflow gone: after 30 the router dropped the
non-default rule of a south-band clock net and began another 30, and after
those the same for a second one. It was still in its third set of rounds
at 17:31 and was stopped with the session. More rounds do not move the
buses out of the 11.3 um channel over the tracker, so the fix is in the
floorplan or the abstracts (``top_channel_congestion``).

Lane: the repair stage routes every net again
--------------------------------------------

Incremental routing of the repair stage's nets stopped twice on a pin
without access points (above), so the stage now removes every signal net's
wires after its changes and routes the whole lane from the global routes
(``FIX_ROUTE`` full, commit 9a01d5b; the tracker keeps incremental
routing). On the lane of a308022 (8 threads, 19:00 to 20:15) it made the
same changes as before (7 clock pins split, 26 clock buffers moved, 10
scan-out buffers, 12 slew buffers, 241 hold buffers; 297 cells changed) and
routed 66,094 nets with no violation and no antenna violation in
1 h 07 min (20,372 violations after pass 0, 4 before the last pass, 0).
Final, GDS and the early and routed views followed; the repaired lane is
``runs/pictures/eq_lane_fix_full.png`` (drawn from that final DEF with
``scripts/layout_picture.py``).

A whole sign-off run of that database (20:35 to 21:45, -j 6, ``--record``;
``runs/signoff_eq_lane_fix_full.txt``) passed 23 checks. IR now passes: the
VSS drop at the row end beside the pilot memory is gone with the clock
buffers moved off the memory's side. Two pending rows (``eq_lane:ir`` and
``eq_lane:record``) had nothing left to fail and the run failed on them;
they were removed, and the run recorded the repaired lane's figures.
Open:

.. code-block:: text

   slack      setup +9.5 ps; hold -73.8 ps at FF, 27 endpoints in either mode,
              store_write_data[125] to pilot1[42]/SI worst
   clocks     2 of 8,095 register clock pins over 60 ps at TT, 142.2 ps at
              u_pilot_store/pilot0[44] (148.0 ps at SS)
   electrical 68 pins over 320 ps at SS, worst 402.0 ps at
              u_datapath/u_interp/_4014_/A1

All three come from planning repairs on estimates and then routing every
net again. The worst hold path's capture clock now runs through the buffer
that the stage gave pilot1[42]'s clock pin: 86.7 ps from the leaf buffer's
output to the pin, since the buffer stands beside the register at the end
of the long leaf wire, where the estimate had the new net short. The two
clock pins over the limit lie on a leaf that was within it before the
routes changed.

Lane: repair on the repaired database's extraction
--------------------------------------------------

A stage after the repair (``13_rework``, flow/common/rework.tcl) extracts
the repaired database, splits register clock pins over 55 ps at SS off
their leaves (the shared procedure ``split_slow_clock_pins``), repairs
slew (repair_design, then each net still over the limit alone with its
wires cut to half its span, as the top level's repair does) and hold with
the extracted parasitics, legalizes the changed cells alone, computes
every pin's access points (``pin_access``) and routes the changed nets
with the other nets held. On the repaired lane it read, before and after
its repairs (estimates on new nets):

.. code-block:: text

   before          setup +2.3 ps, hold -73.84 ps (TNS -424.39), 68 slew violations
   slew repaired   hold -73.84 ps (TNS -583.10), 2 slew violations
   hold repaired   setup +2.3 ps, hold +5.01 ps, 2 slew violations
   228 cells added, resized or moved, 421 nets to route again

(2 clock pins split onto ``clock_rework_0``, 173 hold buffers.) Its
routing went through four forms in this session (8 threads each):

.. code-block:: text

   pin_access, other nets held      869,303 violations at 30% of pass 0, stopped
   pin_access, other nets free      1,869,884 at 90% of pass 0, stopped
   other nets held, no pin_access   round 1: 421 nets, 38 -> 14 violations in 11 min
   round 2 (own session)            the 23 nets in them: 4 violations in 6 min
   round 3 (own session)            those 3 nets: 3 violations in 2 min
   round 3, held nets whose global  107 nets: 743 -> 129 -> 73 -> 22 -> 22,
     routes pass within 1.5 um too    3 left after 16 min
   the same with 20 passes          ... 3, 3, 2, 2, 1 from the tenth pass on, 20 min
   round 4 (20 passes)              109 nets: 736 ... 33, 5, 1 from the ninth pass
                                    on, 18 min

Computing every pin's access points before routing (``pin_access``) is
what DRT-1231 seemed to ask for, but it made the router see violations
everywhere, so the stage does without it and holds every unchanged net as
a fixed copy of its wires instead (the top level's way), so that no
unchanged net is ripped up. A second router call in one session rejects
the freed nets' guides (DRT-0218, see ``routed_repair``), so each round is
a session of its own: a round with violations saves its database
(``13_rework_N``), and the next opens it and routes the nets of the
violations again, with the held nets whose global routes pass within
1.5 um of a violation. The violations that remain lie at the corners of the
pilot memories (g_store[1] and g_store[2]): spacing between M2 or M4 wires
and the memory's obstruction at (72.88, 52.1 to 52.7) um, where long nets
of the slew repair run round the memory's lower corner, and one short
beside it. No standard cell stands within 1.5 um of that corner, so moving
cells (which round 2 on does for cells within 0.5 um of a memory's side on
the violations' nets) found none to move. Round 3 with 20 passes left one
M2 spacing violation at g_store[2]'s side (net11075, a slew-repair net from
(80.1, 92.9) to (29.4, 55.4) um round the memory), and round 4 cleared it
but left one at g_store[1]'s east side (net13517, (39.41, 58.59) um). The
rounds were run with 5, 5, 20 and 20 passes; the committed setting
(``REWORK_ROUTE_PASSES`` 20, ``REWORK_ROUNDS`` 4) has not been run from the
first round. The lane has no final database of the present flow; its last
signed figures are those of 9a01d5b.

The committed setting from the first round (session of 12-26)
---------------------------------------------------------------

The rework stage was run again from its first round with the committed
setting (20 passes a round, 4 rounds), make's target for round 1 and one
session a round after it, at 8 threads, from 12_fix of 9a01d5b. Two
changes were tried with it and neither was kept:

- round 1 with global routes kept one gcell clear of every memory
  (``set_macro_extension 1``): 12 violations (14 without it in the run of
  12-25), seven M2 shorts in the channel between pilot memories 0 and 1,
  and again an M2 spacing 13 nm from g_store[2]'s east side, on a
  slew-repair net from (36.9, 71.0) to (75.2, 71.5) um that runs under
  memories 1 and 2;
- round 4 with a strip of obstruction 0.1 um wide on M2 along each memory
  side named in round 3's violations, for that round only: 274 nets routed
  again, 1,476 -> 310 -> 144 -> 82 -> 69 violations by the sixth pass,
  where each pass took 6.5 minutes on one worker, so it was stopped.

.. code-block:: text

   round  nets routed  violations  time
   1          421          12      17 min (repair 228 cells; hold -73.84 -> +5.01 ps,
                                   slew violations 68 -> 2 before routing)
   2        1,062           1      45 min (the 17 nets in round 1's violations and
                                   1,045 held nets within 1.5 um of them)
   3           62           4      18 min
   4          274          69      stopped in its sixth pass (strips, above)

Every round leaves an M2 spacing violation 13 nm from a pilot memory's
side (g_store[1] west at x = 39.41 um, g_store[2] east at x = 72.88 um),
each time on another net of the slew repair that runs from one channel
between the pilot memories to the next, under the memories. The violations
follow the slew repair's long nets; the cure lies in the repair (nets kept
within one channel between memories, or buffered at both ends of their way
under the memories) rather than in the router's rounds. Round 2 with 1,062
nets took 18.7 GB, beside the tracker's router (25.5 GB), so one of the two
had to stop (the tracker, see below).

The tracker's detailed routing on the present flow (7 threads, from its
9_grt of a308022) was started beside the lane's rework and reached 25.5 GB
in its first pass; with the lane's second round at 18.7 GB the two would
not fit in 47 GB, and the tracker's run was stopped after 28 minutes, again
without a routed database. Its routing needs the machine to itself for
about two hours.

Every signal net routed again in the rework (session of 12-26, 207cea5)
-----------------------------------------------------------------------

Since the violations followed the slew repair's long nets whatever the
rounds did, and the repair stage's routing of every net from the global
routes had ended clean, the rework stage now does the same on the lane
(``REWORK_ROUTE`` full): after its repairs every signal net is routed
again from its global route, and only the clock nets that the stage did
not change are held, so that the clock pins keep the slew and arrival that
the repair read. Run at 12 threads from 12_fix of 9a01d5b with make's
target through the final database, GDS and views:

.. code-block:: text

   repair on 12_fix's extraction   228 cells; hold -73.84 -> +5.01 ps, slew
                                   violations 68 -> 2 (estimates on new nets)
   round 1                         64,362 nets routed, 1,768 clock nets held:
                                   1 violation (an M2 short between a held
                                   leaf clock net of the pilot store and a
                                   new net at (33.7, 74.8) um), 40 min,
                                   25.5 GB at its peak
   round 2                         the 2 nets in it and 130 held nets within
                                   1.5 um: 0 violations in 6 min

Sign-off's slack, clocks and electrical checks on the final database
(``signoff run --only slack,clocks,electrical``): slack passes in both
modes at every corner (setup +5.6 ps, hold +1.27 ps), clocks pass (so the
rows ``eq_lane:slack`` and ``eq_lane:clocks`` were removed), and
electrical stays open with 30 pins over the 320 ps slew limit at SS (13 at
TT, 17 at FF), worst 350.2 ps at ``u_pilot_store/_3829_/A2``, against 68 and
402.0 ps before. The rework repaired slew to the limit itself on the
repaired database's extraction, and routing every net again moved the
nets' parasitics by up to about 10%; a slew margin in the rework's repair
is the next change. The picture is
``runs/pictures/eq_lane_rework_full.png``.

The whole run on that database (``runs/signoff_eq_lane_rework_full.txt``,
--record, 25 minutes at -j 12) passes 24 checks, IR, LVS, the RTL
comparison, gatesim, the bench, coverage and mutants among them, leaves
electrical open and fails routing and drc, which the repaired database of
9a01d5b had passed: 5,941 Min_Area violations on M2 (253 on M3, 485 on M4)
and 259 corner spacings, every one on a clock net or between a clock net
and a signal net, and in the GDS V1.M2.EN.2 1,746 times. The held clock
nets did not come back as they were: read from the saved databases, the
root net ``clk`` has 112 wire opcodes in 12_fix and 20 in 13_rework_1,
13_rework and final, and the DEF now writes its non-default rule's
segments as one path with TAPER segments at the pins, while in 12_fix each
segment stands alone. The stage's own comparison, in memory at the end of
each round, found every held net's wire unchanged, and a session that only
holds and releases ``clk`` and writes the database keeps its 112 opcodes,
as does a session that routes five nets with every other net held. The
cause is the extraction: the rework's first round extracted 12_fix in the
session that then saved the database, and ``extract_parasitics`` rewrites
every net's wire in the database (``clk``: 112 opcodes before it, 20 after
it, in a session that does nothing else), in a form in which segments of
a clock net's non-default rule are partly written as TAPER, that is at the
default width. Signal nets were routed again anyway; the held clock nets
were saved so. The repair (11_eco) and final stages already extract in
sessions that save nothing or after saving. The rework now extracts in a
session of its own (``REWORK_ROUND`` extract, made by its target before
the rounds); its first round then read the same figures from that file
(setup +2.3 ps, hold -73.84 ps, 68 slew violations) and was stopped there,
so the stage has not yet been run through with it. The slack and clock
figures of this run are those of clock wires partly at the default width,
though LVS passes on them.


The fixed stage was started once through make's target (12 threads, from
the separate extraction on): its first round again ended with one router
violation (40 minutes), but the target's loop then stopped, because the
stage's database of the earlier run was still there and the loop takes
its presence as the end of the rounds; make then found the final database
up to date. The target now removes its own database first. So the build
folder holds 13_rework_1 of the fixed stage (one violation) beside the
earlier run's 13_rework and final databases, which carry the fault above.

Not run
-------

Detailed routing of the rebuilt lane to the end, its repair, extraction
and sign-off; the top level's global route with repair and everything
after it. The committed top-level packing was derived from the lane's early
view and the tracker's power-grid LEF of this run.

Tracker of the accuracy changes to global route (4ce0dfc)
---------------------------------------------------------

The tracker was built from synthesis with the RTL of 6725fda (the solver's
adjugate scale and the builder's exponent of ``u``; ``runs/tracker_accuracy.rst``)
at 4 threads. Synthesis gave 88,700 cells (87,631 before), detailed
placement -5.6 ps setup (TNS -36.3 ps) on the builder's staging path from
``t_re`` and -11.6 ps hold, 87,150 cells. The new exponent logic of ``u`` is
not among the worst paths.

The clock stage then stopped in the memory links:

::

    u_correlator/u_state/u_ram  clock_leaf_pad_539  0 repeaters, BUFx4_ASAP7_75t_L  SS lead   0.2 ps, FF lead   2.8 ps, 327 drivers, outside the aim
    u_correlator/u_state/u_ram  clkbuf_leaf_7_clk   0 repeaters, BUFx4_ASAP7_75t_L  SS lead  58.2 ps, FF lead  33.7 ps, 327 drivers, outside the aim
    u_correlator/u_state/u_ram  clock_leaf_pad_319  0 repeaters, BUFx12_ASAP7_75t_L SS lead   8.4 ps, FF lead   3.8 ps, 327 drivers, outside the aim
    u_correlator/u_state/u_ram  clkbuf_leaf_7_clk   0 repeaters, BUFx4_ASAP7_75t_L  SS lead  58.2 ps, FF lead  33.7 ps, 327 drivers, outside the aim
    ...
    Error: cts.tcl, 669 memory lead outside its aim at SS or FF after eight attempts: u_correlator/u_state/u_ram

The search repeated two candidates. ``dict lappend links $inst tried ...``
appended the key ``tried`` and the pair to the memory's entry instead of to
its ``tried`` list, so a later ``dict get`` saw only the last pair as a
two-element list and no candidate was ever found tried (the lane's search
of 4246731 repeated candidates in the same way, and still hit its aims). With the
list mended the search tried eight different candidates and still missed:
the prediction from the timed stages shares one correction among all
sources with the same repeater count, and that correction swung between
the tree's leaf buffers (58 ps early) and its pads (0 to 13 ps). Now a
source and drive strength once measured predict their other repeater
counts from that measurement, one repeater's delay apart, each source is
also offered with one more repeater than its distance needs, and a
prediction from the timed stages alone costs a tenth of the worst miss of
such predictions so far. The third attempt hit the aim:

::

    u_correlator/u_state/u_ram  clkbuf_leaf_7_clk  1 repeaters, BUFx4_ASAP7_75t_L  SS lead  34.7 ps, FF lead  21.1 ps, 327 drivers

The clock stage and global route were run again from the same placement
in a separate checkout at 4 threads (the folder's other files as at
5ef6830, which 4ce0dfc changes only in ``flow/common/cts.tcl``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cells
     - note
   * - clock stage
     - +3.3 ps
     - +4.5 ps
     - 99,304
     - 7,269 hold buffers, from -47.8 ps on scan-in pins; spread 56.1 / 34.2 ps at SS / FF after repair
   * - global route, estimates
     - +9.0 ps
     - +5.0 ps
     - 99,455
     - 39 hold buffers, no overflow (M2 54.5%)
   * - against the global routes
     - -6.4 ps (TNS -16.2)
     - -2.2 ps
     -
     -

The global route holds 99,455 cells, 3,822 more than the rebuilt tracker
of a308022 at the same stage, of which synthesis accounts for 1,069. The
clock stage's hold repair started from -47.8 ps at ``rst_n_pin`` and ended
on scan-in pins; whether it took more buffers than a308022's clock stage was
not read before this record. Detailed routing needs the machine without
the lane's router (25 to 30 GB) and did not run.
