second_pass_top
===============

Why the top level's global route keeps its overflow on the second pass's
outline, and what was tried. Every figure below comes from the clock-stage
database of e77a1a5 (``6_cts``, on the partitions' early views) or from
probes run on it with OpenROAD at one to six threads, on the flow of
9a01d5b; the tracker on M1 to M5 and the channel without rows were tried
with settings that were not committed, and both were set back.

Where the overflow is
---------------------

The top level's own global route (10 congestion rounds, run of 12-25 03:00)
ends with 7,390 gcells of overflow, nearly all on the horizontal layers
(M2 2,574, M4 1,671, M6 2,256). Summed over 50 um columns and 20 um rows
of the congestion report, the horizontal overflow lies between y = 100 and
150 um and x = 150 and 400 um, with 3,500 of it at x = 350 to 400 um, the
corner where the broadcast region (x 406 to 433 um) meets lane 1's
coefficient and covariance pins (x 343 to 426 um on its south edge):

.. code-block:: text

   horizontal overflow, gcells, by row (y, um) and 50 um column (x from 0)
   y 100   0 0 0  43  88  66  64 1471 0 0
   y 120   0 0 0  44 711 698 415 2031 63 0
   y 140   0 0 0   4 140  82 143  126 0 0

What the channel holds
----------------------

A census of the standard cells whose origin lies in the channel over the
tracker (x 176 to 402 um, y 120.9 to 132.3 um) in the same database:

.. code-block:: text

   place*    BUFx10 960, BUFx6f 342     buffers kept from timing-driven global placement
   u_merge/place*  BUFx10 125, BUFx6f 116
   gain*     BUFx2 83, BUFx24 19, BUFx5 13
   u_broadcast second stage  SDFHx4 88, SDFHx1 65, and their inverters
   u_merge result registers  SDFHx4 59, SDFHx1 24, and their logic
   hold*     BUFx2 27

So 1,543 buffers and the broadcast's second stage stand in an 11.3 um strip.
Each net between two of them has both ends in the channel: 720 signal nets
with every pin at or below y = 133 um span x = 250 to 330 um, most of them
two-pin nets between buffers 50 to 150 um apart. The channel has about 700
horizontal tracks (M2 290, M4 235, M6 176), about 525 after the 25%
adjustment, and the tracker obstructs M1 to M6 under it, so those nets have
nowhere else to go. Over the lower lanes M6 is free between the lanes'
straps, but a net whose every pin lies below the lanes' edge does not reach
it. The buffers stand where they do because the band's buses (460 broadcast
nets with four lane loads each, 336 pilot and data nets to lane 1, 128
result nets from lane 0 and 256 from the upper lanes) need repeaters over
200 to 300 um and the channel is the only row area on their way.

Probes
------

``probe A`` and ``probe C``: the tracker master's M6 obstruction was to be
replaced by strap-sized strips (and in C its M7 pins by the top level's
straps). Both runs gave the same overflow to the gcell (7,828), and a check
afterwards showed why: ``dbBox_destroy`` leaves a frozen master's
obstruction in place, so neither probe changed anything. They are not
evidence either way.

``probe D``: the tracker's routed abstract renamed and read as a second
master with M6 and M7 open except for strap-sized obstructions (M6 pairs
every 5.4 um, the top level's M7 pairs every 10.8 um), and swapped in for
the tracker. Global route (10 rounds, 26 min) then used M6 over the tracker,
5,200 to 8,600 um of guides in each 50 um column, but the overflow did not
fall: 9,148 gcells (M6 5,610, M7 2,975), now spread over the tracker
between y = 40 and 120 um. Opening layers over the tracker does not help
while the repeaters keep each segment's ends in the channel.

The tracker on M1 to M5
-----------------------

The requirements allow the tracker M1 to M6, and it used 4.5% of M5 and
6.8% of M6 at global route, so it was built again from synthesis with its
routing capped at M5 and its supply pins on M6, as the lanes have them
(uncommitted settings, 4 threads). Its clock stage ended, but its own
global route (M2 to M5, 95,534 nets) did not clear its overflow in 30
rounds and began dropping clock nets' non-default rules, as the top level
does, and was stopped after 40 minutes. The tracker stays on M1 to M6; its
databases of the present flow were restored.

Channel without rows
--------------------

The floorplan was tried with the channel's rows over the tracker cut except
for the two rows at the height of the clock branches, so that repeaters
would stand at the band's ends and the buses cross over the tracker's M6
(with the M5 tracker's early view). Placement stopped: 216 of the buffers
that timing-driven global placement keeps had been put where the channel
had lost its rows, and detailed placement found no site within its reach
(``DPL-0036``). The change was not kept.

What follows
------------

The buses need either more channel than 12 um over the tracker, or
repeater sites off the channel that let the routes use M6 over the lanes,
or fewer bus bits crossing the tracker. Each is a floorplan or architecture
change with its own run; ``top_channel_congestion`` in signoff/pending
stays open with these figures.

Capacity by gcell (session of 12-26)
------------------------------------

The congestion report of the baseline global route (``7_congestion.rpt``
of the run of 12-25 03:00, 5,912 gcells listed) was read again by gcell,
with their capacities. The top level's gcells are 0.57 um square.

- 3,235 of the overflow lie in gcells of capacity 0 over the tracker:
  about twenty nets that global route took straight through the tracker
  (one of them 201 gcells, vertically at x = 250 to 275 um), because their
  way round was full. They are a symptom of the channel's overflow, not a
  cause of their own.
- In the channel over the tracker (y = 121 to 132 um) a gcell row carries
  15 to 26 horizontal tracks after the adjustment, and near the broadcast
  region (x = 370 to 400 um) 25 to 31 were used. Over a lane, a gcell row
  carries 0 to 3 (M6 only, between the lane's M6 supply straps), so the
  137 um of a lower lane give about as many horizontal tracks as the
  11.3 um channel: the lanes are a way round for some of the buses, not
  for all of them.
- The horizontal overflow near the broadcast region is at x = 375 to
  400 um and y = 110 to 140 um, where every net from the broadcast region
  to lane 0 and lane 2 and every result net from lane 0 and lane 2 to the
  merge leaves or enters the channel.

So the buses that cross the band westward must carry as few nets as
possible, and the rest must leave the channel for the lanes' M6. Whether
two-pin nets without repeaters do that by themselves was tried in E2
below: they did not.

Two placements on the partitions' clock-stage views (session of 12-26)
----------------------------------------------------------------------

``E1`` (settings not kept): the top level's signal estimate on M6 and M7
(``set_wire_rc -signal -layers {M6 M7}``) and timing-driven placement
without keeping its own buffers (``-keep_resize_below_overflow 0``). Its
virtual repair had inserted 2,136 and 3,467 buffers; repair_design then
inserted 2,016 in 8,156 nets. The channel over the tracker still held
about 1,450 cells of the buses (747 ``wire`` BUFx16f, 222 slew buffers of
the broadcast, 325 BUFx2 and 360 inverters of the broadcast, 155 + 60 of
the broadcast's second-stage registers, 124 of the merge's result
registers). Repeaters follow the buses' trees, and a tree that drives all
four lanes from one register spans the band.

``E2`` (not kept): E1's settings, and the broadcast's second stage in two
copies in ``eq_top_broadcast``: the east copy drove lanes 1 and 3 as
before, the west copy drove lanes 0 and 2 and stood in the rows between the
keep-out and lane 0, each register below its lane 0 pin (placed by the
place stage and held while the global placer ran; a placement region for
the group made the global placer diverge, ``GPL-0305``). The west copy
loaded only with a set or in reset, which kept synthesis from merging it
with the east copy (with ``(* keep *)`` on the variables it still merged
them); the lanes store coefficients only with ``bc_valid`` or in reset,
and the top-level bench passed 16 of 16 with it (``signoff --only
design,bench``). Placement census of the channel over the tracker, cells
other than taps by 25 um column:

.. code-block:: text

   x (um)   175  200  225  250  275  300  325  350  375  400
   cells    383  151  221    7   54  133  427  594  548   51

The channel's middle, x = 250 to 300 um, was nearly empty, and the east
copy, the first stage and their drivers stood at x = 325 to 400 um under
lane 1's coefficient pins. Its clock stage ran on early views written again
from the partitions' clock-stage databases of a308022 (with their clock
reports; the lane's LEF of the earlier view was kept, the new one differing
only by its clock pin 12 nm to the west). Global route (10 rounds,
28.6 min) ended with 17,398 gcells of overflow, more than twice the
baseline's 7,390 (M2 6,852, M6 5,724, M4 2,719), of which 6,987 in gcells
of capacity 0 over the tracker; the horizontal overflow now runs along the
whole channel (x = 150 to 400 um, y = 100 to 140 um), and setup against the
first routes read -678.7 ps at the west copy's registers:

.. code-block:: text

   horizontal overflow by 20 um row and 50 um column (x from 0)
   y 100   0 0 0  758  566 321 252 1907 0 0
   y 120   0 0 0 1211 1693 799 553 1745 53 0
   y 140   0 0 0  178  724 132 318  397  2 0

The first stage's 460 two-pin nets to the west copy had both ends in the
channel and global route kept them there, though they carried no
repeater: a net whose pins all lie below the lanes' edge does not take M6
over a lane however short its segments are, and unbuffered, 270 um on the
channel's layers is far too slow. The RTL, the placement of the copy and
E1's settings were set back; only a fault that the run found in the
top level's legalization (``dx`` for ``getDX`` on a cell's box, in a
branch no earlier run reached) is kept.

What the two runs leave: registers that receive a crossing bus must stand
where the bus's natural route is over a lane, that is at or above the
lanes' edge (the root channel, x = 222 to 234 um, or the row channel), and
the nets must then be held on M6 and M7 by the router, for which the flow
has no per-net layer setting yet; or the buses that cross the band must
carry fewer bits.

Global route on the packing of 64ab820
--------------------------------------

The top level of b826aa5's RTL, placed on the packing of 64ab820 (die
457.056 x 425.520 um, channel over the tracker 11.34 um) with the
partitions' clock-stage views, was taken through its clock stage and first
global route (10 congestion rounds) on the flow of a9ed508, at four
threads (session of 12-27). The clock stage added 2,944 hold buffers. The
first global route left overflow in 5,398 gcells (6,027 horizontal,
525 vertical), 2,372 of the horizontal overflow in gcells of capacity 0 over
the tracker. Against those routes setup read -266.2 ps (TNS -681.7 ps) and
hold -100.0 ps. The run was stopped during the repair that follows, since
the second route would start from the same congestion.

.. code-block:: text

   horizontal overflow by 20 um row and 50 um column (x from 0)
   y 100   0 0 0 39 115 102 100 1344  86 0
   y 120   0 0 0 34 810 396 376 1749 207 0
   y 140   0 0 0  6 162  37  86  243   0 0

The nets in the most overflowed gcells are the second broadcast stage's
outputs (``lane_cov_data`` in 4,498 gcells, ``lane_bc_coef`` in 3,108), the
first stage's ``first_coef`` (1,739) and ``lane_res_data`` (979). The worst
column, x = 350 to 400 um, is where the broadcast region (x = 407 to
434 um, against the tracker's east edge, which holds its ``bc_*`` and
``cov_*`` pins) meets lane 1's broadcast pins (x = 342 to 450 um on the
channel's north side). Each of the second stage's 453 registers drives the
same pin of all four lanes, so every one of those nets leaves the region
twice, once up into lane 1's pins and once west along the channel towards
lanes 0 and 2, and the westward bundle passes over lane 1's pin access.

Demand across a cut at x = 300 um, counted from the RTL and the lanes'
pin groups: 448 broadcast and covariance bits westward, 256 result bits of
lanes 0 and 2 eastward to the merge, and 672 pilot and data bits of lanes 1
and 3 eastward from the intake, about 1,380 nets. The channel's
horizontal capacity there is about 440 tracks (20 gcell rows of 18 to 26),
the tracker's is 0 and a lane's about 3 a gcell row on M6, about 720 over
a lane's height. The cut therefore fits only if most of the crossing buses
run over the lanes on M6 and M7, which global route does not choose for a
net whose pins all lie at or below the lanes' edge. The earlier finding
stands: the broadcast's receiving registers and the crossing buses must
be planned above the lanes' edge, or fewer bits must cross the band. Two
ways were counted but not built: a covariance bus of 64 bits in four beats
(it has no latency requirement and one write in about 1,000 cycles) would
take the westward bundle from 448 to 256 bits, and the tracker's
``bc_*`` and ``cov_*`` pins on its north edge near the root channel with
both broadcast stages beside them would take the broadcast from the
channel's east end, but leave lane 1's 448-bit branch eastward.

Packing for the tracker of 2c454ec
----------------------------------

The tracker of 2c454ec is 226.368 x 116.640 um. ``scripts/pack_floorplan.py``
on its clock-stage view and the lane's of aa017ec gives a die of 457.056 x
427.140 um, 195,227 um2 (at most 200,000), with the keep-out unchanged at
x 132.352 to 172.352 and y 80 to 120 um, and the band 134.460 um tall, set
by the tracker. The top level of that packing (63d7743), placed on those views
with ideal clocks at four threads (session of 12-27), reads setup +23.0 ps
and hold +10.4 ps, 15,546 cells, and passes the layout check (keep-out,
pins, memories, scan). It was not taken further: the packing moves the
blocks by 1.6 to 3.1 um, so the band's crossing demand and its first
global route's overflow stand as above.
