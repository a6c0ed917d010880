Tracker size
============

The tracker's first version ran the coefficient solver and the covariance
builder on two programmable complex engines with flop register files of two
read and two write ports, and correlated each estimate word in one cycle at
full width. A flat Yosys synthesis did not finish in 28 minutes. With the
hierarchy kept it finished, and the flow's synthesis read 160,673 cells.

The register files' read multiplexers and write enables were most of each
engine (about 20,000 of 48,000 cells), because the kit has no flop with an
enable. The correlator's 32 products and 32 squares per word took about
39,000 cells. The fixes, in order, with the quick synthesis of the tracker
(Yosys with kept hierarchy, ASAP7 LVT SS, ABC at 1017 ps) and a rough placed
timing (OpenROAD global placement and buffering, no repair):

.. list-table::
   :header-rows: 1

   * - step
     - change
     - cells
     - area um2
     - placed worst slack
   * - 0
     - two engines, one word a cycle
     - 147,982
     - 18,725
     - -140 ps
   * - 1
     - one read and one write port, two multipliers per engine
     - 116,415
     - 15,415
     - not placed
   * - 2
     - two-beat correlator, binary theta search
     - 96,584
     - 13,068
     - not placed
   * - 3
     - one engine shared by solver and builder
     - 87,039
     - 11,710
     - -202 ps
   * - 5
     - 72 register-file entries, registered events
     - 79,270
     - 10,760
     - -118 ps
   * - 8
     - correlator retimed
     - 79,422
     - 10,893
     - -29 ps
   * - 9
     - clock gate per register-file and input-buffer entry, registered operand select
     - 68,702 (65,803 logic)
     - 9,937
     - +4.7 ps

The arithmetic did not change, so the model's self-test and the unit bench
give the same coefficient sets and covariance words as before, and the
top-level bench passes all its items (run ``fn_top_2``). The cost is latency:
the first coefficient set leaves 1,014 cycles after the last pilot word
instead of 413, and the builder takes 305 cycles a resource block. The locked
slot goal still holds (211,688 of 245,760 cycles), while the plan's budget of
300 cycles to the first result is missed.

After step 9 the tracker's 65,803 logic cells lie within its locked size
(1.5 x 46,000), with 5% to spare, while the plan's 23,000 is far off. Its
cells need about 18,400 um2 of core at 54%, against the plan's 86 x 85 um, so
the top level's floorplan is packed again from the placed tracker's size. The
rough placed slack leaves under 15 ps in the correlator and the engine.
