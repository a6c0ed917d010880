clock_budget
============

The partitions' clock tree stage rebuilt on the detailed placements of
``eq_lane_route3`` and ``eq_tracker_route`` (``make eq_lane-cts`` and
``make eq_tracker-cts`` at three threads, the earlier stages held), with
the clock budget of the partitions' implementation (Clock tree). The top
level was not built again. Every figure is an estimate from placement
parasitics with clock wires on M5 and the memories' typical-only views.

Cause
-----

The lane's own tree spread its flops from 276 to 365 ps at SS before the
memories were joined. The leaves' inputs lay 60 ps apart because the
H-tree's bottom level drives leaves up to 90 um apart in the channels
between the memories:

.. code-block:: text

   clkbuf_4_5_0_clk_regs 9 leaves  258@(122,74) 286@(89,113) ... 299@(37,126) 299@(34,118)
   ('0', '7') leaf input n=197 min 240.2 mean 254.0 max 299.3  leaf stage max min 39.2 mean 45.8 max 65.3

The latest flops were the pilot store's control registers
(``u_pilot_store/read_pointer``, 364.6 ps) at the far end of that net.
Clusters of 20 sinks within 40 um gave leaf stages of 26 to 65 ps. The root
pad and the memories' links, moved up the tree on long wires, then loaded
the upper nets: after repair the flops spread from 302.7 to 423.1 ps. The
builder's options alone (clusters of 10 to 20, level balancing, sink
clustering levels) left 67 to 92 ps in five trials.

Fix
---

``flow/common/cts.tcl`` builds with clusters of 12 within 25 um and level
balancing, gives the port registers leaves of their own (inputs one level
up), feeds leaves more than 10 ps past the target one level up, and pads
the rest with ``BUFx4_ASAP7_75t_L`` to the target (inputs 15 ps before,
outputs 5 ps after). The root pad to a common insertion target is gone.
Each memory's link is chosen from every source within 180 um, with
repeaters at most 60 um apart and one of three drive strengths, and the
lead is held at 25 to 40 ps at SS and 15 to 30 ps at FF. A memory that
misses stops the stage.

The lead loop was seen to fail. Its first version aimed at 20 to 30 ps at
both corners and stopped a trial of the lane's stage (a copy of the script
up to the repair):

.. code-block:: text

   u_cov_store/u_sram/u_ram  clkbuf_4_14_0_clk_regs  BUFx12_ASAP7_75t_L  SS lead  54.3 ps, FF lead  27.4 ps, 270 drivers, outside the aim
   Error: cts_test.tcl, 367 memory lead outside 20.0 to 30.0 ps at SS or FF after six attempts: u_cov_store/u_sram/u_ram ...

Its trials gave FF leads of 0.5 to 0.7 times the SS lead, which led to the
aim by corner. With it the lane's six memories met the aim within six
attempts and the tracker's one within three. After the comments were
tidied, the lane's stage up to the joined memories was run once more and
gave the same figures.

Results
-------

.. list-table:: Partition trees after repair (``8_cts_clock.txt``), ps
   :header-rows: 1

   * - figure
     - lane before
     - lane after
     - tracker before
     - tracker after
   * - flops at SS, min / mean / max
     - 302.7 / 335.4 / 423.1
     - 308.4 / 336.5 / 361.9
     - 299.2 / 324.3 / 348.8
     - 319.0 / 346.0 / 365.7
   * - flops at FF, min / mean / max
     - 154.2 / 174.7 / 241.0
     - 159.2 / 174.8 / 197.8
     - 157.2 / 171.5 / 188.4
     - 169.3 / 182.7 / 193.0
   * - input / output registers, mean at SS
     - 353.8 / 344.3
     - 327.7 / 333.9
     - 328.7 / 331.4
     - 330.9 / 348.1
   * - memories at SS
     - 258.4 to 308.7
     - 284.2 to 310.5
     - 274.2
     - 306.6
   * - memory leads, SS / FF
     - 30.8 to 61.9 / 11.9 to 43.9
     - 26.2 to 39.6 / 17.6 to 25.1
     - 37.4 / 17.7
     - 38.5 / 18.5
   * - spread over flops and memories, SS / FF
     - 164.7 / 93.9
     - 77.7 / 50.6
     - 74.6 / 41.3
     - 59.1 / 29.5
   * - hold buffers
     - 6,985
     - 5,666
     - 3,498
     - 4,792
   * - setup WNS after repair
     - -18.1
     - -22.6
     - +5.3
     - +5.0
   * - register clock pins over 60 ps at TT
     - 34, worst 77.9
     - 34, worst 77.9
     - 0, worst 27.8
     - 0, worst 27.8

The flat estimate adds each partition's sink arrivals to the arrival at its
clock pin in the top level's clock tree database of ``birjand_eq_route5``
(``6_cts.odb``, placement estimates, routed partition views). That tree
was padded to the old reference and was not built again, so the tracker's
branch is 75 ps later than the lanes' at SS.

.. list-table:: Flat estimate, ps
   :header-rows: 1

   * - level and class
     - before, SS
     - after, SS
     - before, FF
     - after, FF
   * - top registers, min / mean / max
     - 602.6 / 635.3 / 697.7
     - same tree
     - 363.2 / 398.3 / 434.5
     - same tree
   * - lane 0 flops
     - 634 / 667 / 755
     - 640 / 668 / 694
     - 383 / 403 / 470
     - 388 / 403 / 426
   * - lane 0 memories
     - 590 / 611 / 640
     - 616 / 628 / 642
     - 376 / 384 / 390
     - 376 / 382 / 390
   * - tracker flops
     - 702 / 727 / 752
     - 722 / 749 / 768
     - 411 / 425 / 442
     - 423 / 436 / 446
   * - tracker memory
     - 677
     - 709
     - 400
     - 417
   * - latest sink, flat
     - 754.7
     - 768.4
     - 469.6
     - 446.5
   * - flat skew
     - 171.2
     - 165.8
     - 106.4
     - 83.3
   * - level means apart
     - 91.7
     - 113.5
     - 27.0
     - 38.0

Open and unchecked
------------------

- The lane's spread (77.7 ps at SS) and the tracker's (59.1 ps) stay over
  the share of 50 ps. A memory's link loads the leaf it taps after that
  leaf was balanced, and a pad leaves up to 12 ps of rounding.
- Padding to the 95th percentile made the tracker 22 ps deeper, moved its
  output registers 17 ps late and took 1,294 more hold buffers. The lane's
  output registers were not moved late (3.7 ps before the core mean).
- Clock slew is unchanged: the 34 lane clock pins over 60 ps at TT sit
  behind gated-tree leaves whose sinks lie up to 71 um from the leaf buffer
  (``clkbuf_4_7__f_u_pilot_store/pilot_clk[2]``), which the balancing does
  not split. The top level's 42 pins were not looked at.
- The top level's tree was not built again with the flop-mean reference,
  so the flat figures carry its old padding. Routing, extraction, the flat
  clock report and flat timing were not run.
- The lane's clock pin is now one minimum M5 width wide (M5.W.3). The lane
  was not built again from its floorplan and DRC was not run. The
  tracker's clock pin is still twice the minimum width on M5.
