Birjand-EQ design plan
======================

Birjand-EQ equalizes one 80 MHz NR carrier at 30 kHz subcarrier spacing for
four receive antennas and two layers, on trains at up to 500 km/h. The modem
carries two of these blocks, one per high-Doppler component carrier. The
block works on groups of four subcarriers (651 per symbol, 217 resource
blocks) and on slots of 14 symbols with DMRS on symbols 2, 7 and 11. It is
built in ASAP7 at 983.04 MHz as a top level, ``birjand_eq``, over four copies
of the lane partition ``eq_lane`` and one tracker partition ``eq_tracker``.

.. toctree::
   :maxdepth: 1

   interface
   top_level
   lane_control
   lane_datapath
   tracker
   verification
   implementation_partitions
   implementation_top
   integration
   design_review

Data flow
---------

Pilot words enter the top level's intake FIFO and are dealt by resource
block: block ``r`` belongs to lane ``r mod 4``. Channel estimates go to their
lane and to the tracker, DMRS residuals to the tracker only. The tracker
follows the two opposite Doppler paths of a two-sided track deployment from
the pilot correlations between DMRS symbols, solves 3-tap Wiener
interpolation coefficients for every symbol and layer, and builds each
resource block's interference-covariance inverse by rank-one corrections from
the residuals. It broadcasts one coefficient set per symbol to all lanes and
writes each inverse to the owning lane.

A lane keeps its groups' estimates for the three DMRS symbols of a slot in
three of its four pilot stores (the fourth fills with the next slot) and the
block exponents in a fifth memory. For each group and symbol it interpolates
the 4x2 channel, corrects the stored inverse by one rank-one step per layer,
forms the 2x4 MMSE-IRC filter and applies it to the group's four subcarriers
fetched from the symbol buffer. The top level merges the lanes' results in
group order and sends them to the demapper.

Partitions and memories
-----------------------

.. list-table::
   :header-rows: 1

   * - block
     - instances
     - memories
     - planned cells
   * - ``eq_lane``
     - ``u_lane0`` to ``u_lane3``
     - 4 x ``eq_sram_256x128``, 1 x ``eq_sram_256x32``, 1 x ``eq_sram_64x256``
     - 21,000
   * - ``eq_tracker``
     - ``u_tracker``
     - 1 x ``eq_sram_256x128``
     - 23,000
   * - ``birjand_eq``
     - top
     - none
     - 10,000

The block holds 25 SRAMs and about 117,000 placed cells. The wrappers map to
the kit's ``fakeram_256x128`` (16.72 x 84 um), ``fakeram7_256x32``
(8.36 x 42 um) and ``fakeram7_64x256`` (33.25 x 46.8 um). The kit ships only
an empty stub for the last one, so its simulation model is the project's
(``tb/models/fakeram7_64x256.sv``).

The sizing parameter is ``CMAC_ENGINES``, the number of complex
multiply-accumulate engines in each lane's update engine. It may be 1 to 3,
and is set from the first synthesis to come nearest 21,000 cells a lane
while meeting the throughput limit. The choice and the counts are recorded
in the run records.

Throughput
----------

A slot must be out within 0.25 ms of its last pilot word, which is 245,760
cycles at 983.04 MHz. Lane 0 holds 55 resource blocks and retires
14 x 165 = 2,310 group-symbols a slot, so the budget is split as follows.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - design aim
   * - cycles per group-symbol, busiest lane
     - 104
     - 96
   * - last pilot word to the first result
     - 300
     - 250
   * - extra cycles at each of the 13 symbol changes
     - 20
     - 0
   * - slot, ``first + 2309 x group + 13 x change``
     - 245,760
     - 222,314

At the limits the slot takes 300 + 2,309 x 104 + 13 x 20 = 240,696 cycles,
which leaves 5,064 cycles. Lanes hold two coefficient sets, so the next
symbol's set is loaded while the current one is in use and a symbol change
costs no cycles in normal operation. Each lane buffers at least three groups
(six words) of results behind its output register, because a lane's three
consecutive groups wait while the other lanes' nine groups go out.

Floorplan
---------

The keep-out for the modem's thermal sensor and process monitor is 40 x 40 um,
centred one third of the die width from the west edge and 100 um from the
south edge. No cell and no wiring on M1 to M7 may enter it. It falls where
the south-west lane would stand, so the die has a south band about 122 um tall
that holds, from west to east, the pilot and data pin registers, the
keep-out, the tracker, the broadcast launch, the register-port logic, and the
merge with the demapper pins. The four lanes stand above the band in a 2 x 2
array, all in orientation R0, with channels of 12 um.

The first cut sizes are derived from the memories and the planned cell area.

.. list-table::
   :header-rows: 1

   * - block
     - memory area
     - outline at the starting utilization
   * - lane
     - 4 x 1,404.5 + 351.1 + 1,556.1 = 7,525 um2
     - 19,500 um2 at 52%, 176 x 111 um
   * - tracker
     - 1,404.5 um2
     - 7,300 um2 at 54%, 86 x 85 um
   * - die
     -
     - 2 x 176 + 12 + 4 = 368 um wide, 122 + 2 x 111 + 12 + 16 = 372 um tall

The final packing is derived by the sequence-pair method, with its
constraint graphs, and the keep-out as a fixed block (see the chapter on the
top level's implementation). The partitions came out larger than the first
cut (lane 216.0 x 136.6 um, tracker 149.5 x 149.0 um), and the packing on
their placed sizes gives a die of 456.2 x 458.5 um (run ``birjand_eq_place``). Holes in the lane were rejected, because the
lane is one macro and all four copies would carry them. The keep-out costs
top-level whitespace in the band.

Lanes route on M1 to M5, the tracker on M1 to M6 and the top level on M1 to
M7, with power on M8 and M9. The top level's buses to the upper lanes pass
over the lower lanes on M6 and M7 and never through the keep-out. Lane pins
lie on the lane's south edge, and each partition's memories lie along its
edges with their pin edges towards the logic that uses them.

Clocking
--------

One tree from ``clk`` reaches every flop and SRAM clock pin in the die. The
``clk`` pin is on the west edge at the channel between the two lane rows, so
the trunk never meets the keep-out. It runs east along that channel to a root
in the vertical channel between the lanes, midway between the upper and lower
lanes' clock pins, from which four matched branches reach the clock pins at
the middle of each lane's south edge. The tracker's branch and the top
level's own registers are padded to the same arrival. Each partition builds
its own tree to a common insertion target. Wire delay does not scale with the
corner while cell delay does, so branch matching is checked at SS and FF.

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - design aim
   * - insertion delay to any sink, SS
     - 595 ps
     - 500 ps (trunk 200, partition 280, margin 20)
   * - skew over all core flops and SRAM clock pins, flat, SS and FF
     - 100 ps
     - 70 ps (40 in a partition, 20 between partition means, 10 trunk)
   * - hold buffers
     - 10% of cell area
     - 5%
   * - SLVT cells
     - 35%
     - 20%
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - 0 ps slack
     - placed timing within 51 ps (5% of the period) before the tree

The broadcast and merge paths carry little logic, so skew shows up as hold.
Skew is therefore made one-sided where hold binds: SRAM clock pins arrive
20 to 30 ps before the flops that drive their inputs, partition input
registers are clocked no later than the top registers that launch into them,
and partition output registers no earlier than the registers that capture
from them. Delay cells at receiving pins come second.

The register port's clock ``reg_clk`` (245.76 MHz) is asynchronous to
``clk``. Its registers sit in the north of the band, and the crossing is a
four-phase handshake through two-flop synchronizers.

Power
-----

The top level's mesh is on M8 and M9, fed from the chip's bumps, which are
modelled as 16 um pad footprints on the M9 straps with each rail on a 50 um
pitch and pads over each lane's pilot-store group. Each partition has M1 and
M2 rails, M5 straps over its memories' supply pins and pins on its highest
supply layer (M6 for the lanes, M7 for the tracker), which the mesh reaches
by stacked vias. The static IR-drop limit of 3% per rail is shared between
the levels, since their drops add: 2.7% for the top level and 0.3% inside
each partition (first 2.5% and 0.5%; see the revision below). The per-macro powers for IR analysis are estimates: 3 mW for
a 256x128, 2 mW for a 64x256 and 1 mW for a 256x32.

Test
----

The block has full scan with clock gating. ASAP7's scan flops have no
asynchronous reset, so every flop behind the reset synchronizers uses a
synchronous reset. Every clock gate is forced open by ``test_mode`` or by its
local reset, so a gated register always sees its reset. Chains never cross
clock domains: four per lane, four in the tracker and two at the top level,
22 in all. ``test_mode`` opens every clock gate and takes the reset
synchronizers out of the path. The modes are ``func`` and ``shift``, with
both clocks at 200 MHz in ``shift``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - clock
     - 983.04 MHz at SS 0.63 V 100 C, setup uncertainty 30 ps, hold 10 ps
   * - setup
     - met at SS with 5% OCV, flat across both levels, extracted parasitics
   * - hold
     - met at SS and FF, flat across both levels
   * - partition budgets
     - hold in all four lane positions
   * - skew
     - 100 ps over all core flops and SRAM clock pins
   * - insertion delay
     - 595 ps to any sink
   * - hold buffers
     - under 10% of cell area
   * - SLVT
     - at most 35% of cells
   * - static IR drop
     - 3% per rail
   * - broadcast
     - coefficients and symbol strobe reach every lane within 4 cycles of leaving the tracker
   * - merge
     - lane results reach the output port within 4 cycles, without contention
   * - port budgets
     - pilot 460 ps, data 510 ps, demapper 410 ps, register port 1.8 ns

Revision after the first full pass
----------------------------------

The first full pass (commit 1b55769) measured the design, and these figures
replace the plan's estimates where they differ. No target of the
requirements changes; three locked limits follow the measurements.

- Sizes. With ``CMAC_ENGINES`` at 1 the flow's synthesis gives 53,445 cells
  a lane, 73,865 in the tracker and 12,238 at the top level, against the
  plan's 21,000 and 23,000. These are now the planned sizes. The tracker's
  cell ceiling rises from 46,000 to 56,000 so that the covariance builder
  can get the intake rate that review T1 asks for, with an engine of its
  own if that is the right design; the lane's and the top level's ceilings
  stand.
- Outline. At the requirements' starting utilization a lane takes about
  31,600 um2 and the tracker about 23,500 um2. With the top level's own
  cells, the keep-out, 12 um channels and a south band little taller than
  the keep-out, the near-square outline is about 195,000 um2. The die is held
  to at most 200,000 um2 (goal ``die_area_um2``); the first pass's die was
  456 x 476 um (217,275 um2), mostly empty band beside a square tracker
  under a 30 um channel. The tracker may take any aspect ratio.
- IR split. The partitions measured 0.20% to 0.22% of their 0.5% share and
  the top level 3.52%, so the 3% per rail is now shared as 2.7% for the top
  level and 0.3% inside each partition.
- Broadcast and merge. The sign-off bench sees only the ports, so the
  4-cycle bounds are counted by the project: register stages on every path
  from the tracker's broadcast outputs to each lane's inputs and from each
  lane's result outputs to the ``dmp_*`` pins, on the final netlist, and a
  unit bench of the merge without contention.
- Slot time. The slot time counts from the cycle in which the slot's last
  pilot word is due with pilots offered at full rate, 2,603 cycles after the
  first offer of its first word, so that pacing inside the tracker shows in
  ``first_result_cycles`` and in the slot goal.
- Slot budget. Counted that way, the first result comes 23,248 cycles after
  the last pilot word is due (workload run, commit 1433300), because that
  word waits 22,186 cycles while the covariance builder takes DMRS index 2,
  and the result follows 1,062 cycles after the word is taken (692 of them
  before the tracker's first coefficient set). The 300 cycles of the first
  budget cannot hold, so the split is restated below. With the first result
  inside 26,000 cycles, a group-symbol must take at most 94 cycles for the
  slot to fit, which is tighter than the goal of 104 cycles. The workload
  run measures 91 cycles and no cycles at a symbol change, so the split
  gives 233,367 cycles a slot, inside its 243,306, and the run's own slot
  time reads 233,390.

  .. list-table::
     :header-rows: 1

     * - item
       - limit
       - measured
     * - last pilot word due to the first result
       - 26,000
       - 23,248
     * - cycles per group-symbol, busiest lane
       - 94
       - 91
     * - extra cycles at each of the 13 symbol changes
       - 20
       - 0
     * - slot, ``first + 2309 x group + 13 x change``
       - 243,306 of 245,760
       - 233,367
