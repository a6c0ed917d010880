Design review
=============

The plan was reviewed before design work by readers who had no part in it,
with the requirements and the plan alone. Each worked concrete cases through
the plan and reported only faults it could show. A second reading of the plan
and the requirements found three more cases (S1 to S3). Every finding up to
S3 held for the plan, and the plan or the specification was changed. No
requirement was eased.

Two later changes had a review of their own in the same way: the tracker's
rebuild around one shared engine (``runs/tracker_size.rst``) and the clock
trees as built, with the lane padded to the tracker's insertion and the
memories clocked early (``doc/implementation_partitions.rst``, Clock tree).
Its findings are T1 to T9. Those marked open are not fixed in the design
yet and stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every estimate word rewrote the Doppler state. Within one resource
       block a later word read the reference that an earlier word of the
       same block had just written, so it correlated at lag 0, and a gap in
       ``pilot_valid`` did the same. Every symbol's coefficients were then
       wrong at 500 km/h.
     - high
     - The reference is read once on the block's first word and held, all
       three words are correlated against it, and one write follows the
       third word. A block's three estimate words are consecutive.
     - bench run ``test=gaps``, compared with the model
   * - R2
     - The slot deadline was not guarded. 14 x 165 x 106 cycles left 900
       cycles for the solve, first fetch, fill, merge and 13 symbol
       changes, while single-buffered coefficients cost about 118 cycles
       per change.
     - high
     - Limits of 104 cycles per group-symbol, 300 to the first result and
       20 per symbol change, double-buffered coefficients, and a locked
       goal on their combination (245,760 cycles).
     - ``test=workload`` figures and ``scripts/run_slot.sh``
   * - R3
     - The merge latency rule failed in normal traffic, and a lane with one
       group of result buffering stalled every round (about 143 cycles per
       group-symbol).
     - high
     - Latency counted from when a result is next in group order, and six
       result words buffered behind each lane's output register.
     - ``merge_latency`` assertion in the RTL (every run) and ``test=workload``
   * - R4
     - The intake could not be paced: registered ready paths left words in
       flight when a destination filled, and read-modify-write of the
       exponent store and the Doppler state halved the intake rate.
     - high
     - Intake FIFO of at least 8 words with credits per destination, and the
       exponent store laid out per pilot store and block, written once.
     - ``test=stalls``, no word lost or repeated
   * - R5
     - A gated register missed its synchronous reset because its clock gate
       was closed during reset, leaving a stale valid flag.
     - high
     - Every clock gate is forced open by ``test_mode`` or its local reset.
     - ``test=power_up`` from a random start and ``test=resets``; the four-state run (``make four-state``)
   * - R6
     - Ports accepted transfers while the logic behind them was in reset, at
       the falling edge and while the reset pipeline was still releasing.
     - high
     - ``pilot_ready`` and ``data_req_valid`` are gated at the pins by a
       core-up flag, cleared asynchronously and set after the last partition
       leaves reset.
     - ``test=resets``, ``pilot_valid`` high across the edge
   * - R7
     - The first slot after a core reset mixed pilots from before and after
       the reset, or unknown store contents after power-up.
     - medium-high
     - The intake drops words until a slot start, and the tracker keeps a
       reference-valid flag.
     - ``test=resets``, compared with the model
   * - R8
     - A register-port reset one edge after a request could clear the
       holding registers while the core captured them, writing a mixed value.
     - medium
     - Only the request line is reset in the register domain, and the
       holding registers stay stable until the acknowledge.
     - ``test=register_reset``
   * - R9
     - Hold buffers exceeded 10% of the cell area at a two-sided skew of
       70 ps on about 1,450 SRAM and boundary inputs per lane.
     - high
     - One-sided skew where hold binds (SRAM clock pins early, partition
       input registers no later than the launching top registers).
     - hold-buffer share per level and flat after routing (not yet run)
   * - R10
     - The top level's IR share was too small for bumps fed at one point
       each (2.7% at 1.6 W/mm2).
     - medium
     - Bumps modelled as 16 um pad footprints on the M9 straps, pads over
       each lane's pilot stores, and a split of 2.5% top and 0.5% per
       partition.
     - IR at each level and the flat sum (not yet run)
   * - R11
     - The clock trunk from a pin east of the keep-out to the farthest lane
       was over budget, and the tracker's padded branch drifted against the
       lanes between SS and FF.
     - medium
     - ``clk`` pin at the row channel, root between the lane rows, lane clock
       pins in the middle of each lane's south edge, matching checked at SS
       and FF.
     - clock report per partition and macro class (not yet run)
   * - S1
     - Configuration registers live in the core domain. A register write
       during a core reset, or just after it, was acknowledged while its
       target was held in reset, so the write was lost and a later status
       read showed nothing wrong.
     - high
     - An access to a core register withholds ``reg_ack`` until the core is
       up and is then performed. ``ID`` and ``STATUS`` live in the register
       domain, so the core's reset state can be read at any time.
     - ``test=resets`` and ``test=register_reset``
   * - S2
     - The number, order and DMRS symbols of the residual words were not
       defined. A different reading by the estimator's designer left the
       inverse built from the wrong vectors, with no storage for residuals
       of the first two DMRS symbols.
     - high
     - Residuals come in DMRS index 2 only, three per resource block, each
       block's three residual words right after its three estimate words.
       The covariance builder is paced by the tracker's credits.
     - ``test=workload``, compared with the model
   * - S3
     - After a core reset a residual word with DMRS index 0 and group 0
       could open the intake in the middle of a symbol, so lane 0 missed
       block 0's estimates.
     - medium
     - Only an estimate word (kind 0) with DMRS index 0 and group 0 opens
       the intake.
     - ``test=intake``
   * - T1
     - The covariance builder paces DMRS index 2 at about 299 cycles per
       resource block (64,900 cycles for the symbol). An estimator that
       offers DMRS index 2 at full rate waits about 63,600 cycles for its
       last word to be taken, so the slot ends about 275,300 cycles after
       that word was first offered, 29,500 over 245,760. Counted from the
       last word taken, the bench did not show it.
     - high
     - Fixed. The builder has a datapath of its own that issues its
       program in order, one complex product a cycle from three real
       products, two of them on the solver engine's multipliers in the
       cycles the solver leaves free, at 110 cycles a block, with the
       outputs of one block beside the pivots of the next. DMRS index 2 is
       taken in 23,476 cycles (108.2 a block, 299.2 before), and the slot
       ends 233,390 cycles after its last pilot word is due at full rate
       (workload run, commit 1433300; 275,325 before). The tracker is
       91,791 cells at the flow's synthesis (82,060 before) and 84,916
       logic cells at sign-off's size check (75,951 before), over 84,000
       (Tracker chapter, Builder throughput, Synthesis and timing).
     - ``test=workload``: intake time of DMRS index 2 and ``pilot_cycles``
       with the slot time (tracker's and top level's bench items); unit bench
       ``tb/unit/eq_tracker/run.sh`` (four runs) and ``+test=slot``, compared
       with the model
   * - T2
     - The correlator takes at most one word every two cycles, so DMRS
       indexes 0 and 1 take at least 1,301 cycles each, and R4's full-rate
       intake no longer holds.
     - medium
     - Fixed. The correlator takes one word a cycle. Each word is added into
       the block sums, and the block's correlation is formed once from the
       sums and the held reference in two beats, which equals the sum of
       the words' terms. DMRS indexes 0 and 1 are taken in 650 cycles each.
       The correlator grew from 24,223 to 31,816 cells (tracker 82,060).
     - ``test=workload`` intake times; unit bench ``tb/unit/eq_tracker/run.sh``
       (four runs, 40% gaps among them) and the tracker's and top level's
       bench items, compared with the model
   * - T3
     - Of the 1,569 cycles to the first result, about 555 come after the
       tracker's first coefficient, so even an instant tracker misses the
       plan's 300 cycles.
     - low
     - Fixed by a restated budget, whose first part the first result now
       meets. With the builder's own datapath the first result comes
       1,062 cycles after the last pilot word is taken (1,568 before), of
       which the unit bench puts 692 before the tracker's first set.
       Counted from the cycle in which the last pilot word is due at full
       rate, as the slot time now is, the 22,186 cycles that the word waits
       while the builder takes DMRS index 2 come first (23,248 in all,
       workload run, commit 1433300). The plan's revision restates the split
       as 26,000 cycles to the first result and 94 a group-symbol, 243,306
       of the 245,760 cycles; with the workload run's figures the split
       gives 233,367, inside 243,306 at 91 cycles a group-symbol.
     - ``test=workload`` figures
   * - T4
     - With each memory's buffer placed beside its source, a 150 um wire
       without a buffer reached the memory. Wire delay does not scale with
       the corner, so at FF the memories were clocked up to 100 ps after
       their drivers, and hold at their inputs failed by 97.7 ps.
     - high
     - Fixed. The memory's buffer stands at its clock pin and a source
       farther than 60 um feeds it through repeaters at most 60 um apart.
       The lead is aimed at 20 to 40 ps at SS and 15 to 30 ps at FF, which
       the lane's clock tree stage reaches (26.2 to 39.6 and 17.6 to
       25.1 ps, ``runs/clock_budget.rst``).
     - ``8_cts_clock.txt`` of each partition; the flat clock report
   * - T5
     - Inside one lane the flops spread over 87 ps at SS after repair, and
       the memories are 45 to 77 ps ahead of the latest flop, so the skew
       over flops and memory clock pins exceeds 100 ps before the trunk and
       the other partitions are added. The plan's share is 40 ps.
     - high
     - Open. The leaves are balanced after the tree is built and the memory
       leads are bounded at both corners. Flops of a buffer that also
       drives buffers get a leaf of their own, leaves stand at their flops
       and each clock gate has a buffer beside it. On placement estimates
       the lane's flops and memories spread over 51.5 ps at SS after
       balancing and 85.6 ps after repair, 44 ps of which are the
       memories' leads and the output registers' late leaves. Against the
       global routes the spread was 119.9 ps at SS and 95.4 ps at FF,
       because leaf nets and nets into the clock gates are routed on M2
       and M3 (``runs/second_pass_partitions.rst``). Hold is now repaired
       at global route against the routes' own parasitics (lane -17.8 ps
       against the routes, from -26.5). The lane built again with its
       clock pin on its track spreads 49.9 ps after balancing and 99.3 ps
       after repair at SS, and at the top level's clock stage most of the
       flat skew of 142.4 ps is the lane view's own spread. With the
       memories' clock links on paths that cross no macro the lane spreads
       82.1 / 59.1 ps at SS / FF after repair, the memories 304.9 to
       322.5 ps ahead of flops at 336.5 to 390.4 ps at SS (a308022).
     - ``8_cts_clock.txt``; flat clock report (``make clock-report``) after
       routing, not run yet
   * - T6
     - The one-sided skew at the partition boundary is not built. Most of
       the lane's input registers are later than its flop mean and most of
       its output registers earlier, the reverse of the plan, and 532 input
       registers failed hold before repair.
     - high
     - Open. Port registers have leaves of their own, input registers fed
       one level up and padded to 15 ps before the target, output registers
       padded to 5 ps after it. In the lane the inputs' mean is 9.9 ps
       before the core flops' mean at SS, while the outputs' mean stayed
       3.7 ps before it.
     - ``8_cts_clock.txt``; flat timing (``make flat-timing``) after
       routing, not run yet
   * - T7
     - The lane's padding leaves 22 ps of the 595 ps insertion limit once a
       200 ps trunk is added, while the tracker's top-level branch is about
       98 um shorter than a lane's, which already offsets most of its 33 ps
       longer tree.
     - medium
     - Fixed in the partitions' clock script, which no longer pads a
       partition at its root. The top level's branches take up the
       difference between partitions. The top level's tree, built again on
       that basis on the partitions' clock-stage views with its own clock
       nets typed as such and on M6 and M7, reads 625.5 ps of insertion at
       its clock stage (``runs/second_pass_partitions.rst``, e77a1a5); it
       is not yet routed.
     - flat clock report
   * - T8
     - The memory-lead loop has no upper bound, gives up without an error
       at the root or after eight steps, and writes its report only at the
       end, so a failed stage leaves it empty.
     - low
     - Fixed. At most eight attempts for each memory, an aim at SS and FF,
       an error that stops the stage when a memory misses it, and a report
       line written for every attempt.
     - the lane's clock tree stage; seen to fail on its first aim of 20 to
       30 ps at both corners (``runs/clock_budget.rst``)
   * - T9
     - The top level took a partition's arrival as the middle of its view's
       clock arrivals, where the memories set the minimum, so its registers
       were padded about 11 ps early.
     - medium
     - Fixed in the top level's clock script, which reads the partition's
       flop mean from the clock report kept beside its view and stops when
       it is missing (it read the level's latest report before, which can
       come from a later run than the view). The top level's tree was
       built again at its clock stage only.
     - flat clock report
