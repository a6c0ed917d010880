Covariance builder throughput
=============================

The Gram-Schmidt builder of 687b442 took 166 cycles a block: 132 slots of
one complex product, 32 cycles in which slots waited on the chain of the
three pivots, and 2 between blocks. It paces DMRS index 2, so the first
result of a slot came 35,044 cycles after its last pilot word was due,
against the plan's 26,000, and the slot 245,186 of its 245,760 cycles.

Issue model
-----------

A scratch model of the scoreboard (in-order issue, a register readable 6
cycles after the issue of its group's last slot, a reciprocal after 10)
gave back the 164 cycles of the program. Its further figures decided the
structure:

.. list-table::
   :header-rows: 1

   * - case
     - cycles a block
   * - program of 687b442, in order
     - 164
   * - every 32-bit operand a in one slot (109 slots), in order
     - 143
   * - the same, dependency chain alone
     - 117
   * - outputs of block n interleaved with the pivots of block n+1, 132 slots
     - 132
   * - interleaved, 109 slots, latency 6
     - 110
   * - interleaved, 109 slots, latency 7
     - 117

No order inside one block reaches the budget, and neither change alone is
enough. The first result is about 217 times the cycles a block less 378,
so a block may take at most about 121 cycles.

Result
------

The builder of f6b44dd to 48ef645 (merged at 2c454ec) reads operand a at
32 bits in one slot, forms the outputs of a block (phase B, 42 slots)
interleaved with phase A of the next (67 slots) in two banks of h1 to h3,
q2 and q3, and keeps the latency at 6 cycles with the shift's selects
decoded a stage early. Figures of the session of 12-27:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - model self-test
     - SELFTEST PASS; 3,200 blocks in bodies, none differs from the blocks
       run alone; covariance worst 0.81 LSB (unchanged); a scratch run of
       10,000 blocks a kind at REGULARIZATION 64 and 128, 1.21 LSB worst
   * - tracker unit bench
     - UNIT PASS, covariance_block_cycles 111 (166 before), covariance
       worst 0.50 LSB in every run
   * - top-level bench, workload run
     - 16 of 16; first result 23,237 cycles (limit 26,000), slot 233,379
       (limit 245,760), DMRS index 2 taken in 23,476 cycles, 91 cycles a
       group-symbol
   * - full-slot run
     - slots 233,379 and 233,357, first results 23,237 and 23,215
   * - sign-off's size check
     - 84,916 logic cells with the builder alone (80,545 before), 77,855
       with the area steps outside the builder (b796b0a to e7e01b1)
   * - synthesized netlist, ideal clocks, SS
     - worst path into the builder +40.7 ps (engine product through the
       stage-2 combine), accumulator +68.6 ps

The workload and full-slot runs of the top-level bench now fail when the
first result comes more than 26,000 cycles after the last pilot word is
due or the slot takes more than 245,760 (ceea8fe); on the RTL before the
builder's change the workload run fails at 35,044.

The mutant run on 48ef645's RTL left two survivors in the builder, listed
under ``mutant_survivors`` in the pending list.

The tracker of 2c454ec to global route
--------------------------------------

The tracker of 2c454ec (builder at 111 cycles a block, the area steps
outside it) was built from synthesis to global route on its own commit's
flow at four threads (session of 12-27). Its outline is 226.368 x
116.640 um (224.640 x 115.560 um at 3429c00).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 84,479 cells, 77,855 logic cells in sign-off's size check
   * - placement
     - setup -139.6 ps at global placement, 0.0 ps after repair, hold
       +17.0 ps, 85,649 cells
   * - clock stage
     - setup -8.6 ps (the builder's accumulator, ``acc_im[58]``, its clock
       49 ps ahead of the launching ``s3_im``), hold +5.0 ps, 1,507 hold
       buffers, 90,572 cells; spread over flops and memories 70.0 / 42.2 ps
       at SS / FF before the leaves are balanced
   * - global route, repair against the first routes
     - -71.5 ps on 603 endpoints before, -33.1 ps on 15 after, all in the
       builder's stage-2 combine and accumulator; 3 hold buffers
   * - global route, after repair
     - no overflow, 771,383 um of wire; +5.2 ps setup and +5.0 ps hold on
       placement estimates, -33.7 ps setup (TNS -247.7 ps) and -3.1 ps hold
       against the final routes (-424.9 and -115.6 ps at 3429c00)

Detailed routing of this database at eight threads, beside the lane's
whole sign-off run and a CI run, left 38,252 violations after its first
iteration (44 min 33 s) and 7,087 after its second (57 min 45 s), with a
peak of 32.6 GB. It was stopped eight minutes into the third, since it
could not end within the session.

In the next session the same database was routed again at eight threads,
with only the top level's probes and benches beside it (4 threads or
fewer). The first two iterations repeated the counts above exactly. The
router ended after its fourteenth iteration with no violation and no
antenna violation, in 4 h 13 min (22 h of CPU), at a peak of 33.7 GB:

.. code-block:: text

   iteration   0      1     2    3    4    5    6   7   8   9  10  11  12  13
   violations  38,252 7,087 5,240 526  184  148  108 76  41  21  3   1   1   0
   minutes     39.5   48.5  37.2 25.3 11.7 10.4 10.0 9.0 17.3 17.5 10.7 3.0 1.7 11.6

A picture of the routed tracker is ``runs/pictures/eq_tracker_route3.png``.

The first ECO (threshold swaps on the routed database's own extraction,
``flow/common/eco.tcl``) made 60 swaps. Its checks, one mode and corner a
session, with 640 of 90,488 drivers unannotated:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - func, SS setup
     - -35.21 ps (10 endpoints below zero)
     - -6.71 ps (4)
   * - func, FF hold
     - -6.98 ps (73)
     - -0.54 ps (1)
   * - shift, SS setup
     - +844.19 ps
     - +844.19 ps
   * - shift, FF hold
     - -8.06 ps (73)
     - -8.06 ps (1)

The routed repair stage (``flow/common/fix.tcl``) then stopped in its
setup repair with RSZ-0074: rebuffering builds its tree from the global
routes, and net ``u_builder/_23493_``'s routes reached 1 of its 5 pins.
The stage now repairs setup by sizing alone on the partitions other than
the lane (``FIX_SETUP_BUFFERING``), since the routed database does not
hold a global route for every net. With it the stage's repair read -6.4 ps
setup (from -6.7, 18 cells resized) and +5.00 ps hold on estimates, with
144 cells added, resized or moved and 1,029 nets to route again
(``FIX_ROUTE`` incremental). Its routing then stopped 21 minutes into the
router's first pass with DRT-1231, a pin without an access point
(``u_pilot_buffer/g_entry[4].entry_data[39]$_DFF_P_/SE``, on a net the
repair did not touch), as the lane's incremental routing did twice before
it went to ``FIX_ROUTE`` full. There is no 12_fix database. The stage
needs to destroy the wires of such pins' nets and route again, or to route
every net from its guides as the lane does.
