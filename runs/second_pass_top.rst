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
