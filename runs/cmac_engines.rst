Lane size and the number of update engines
==========================================

The lane's first synthesis set ``CMAC_ENGINES``. The datapath was synthesized
alone at each setting (Yosys ``synth -flatten``, ABC at 1017 ps on the RVT
SS library), and its cycles between accepted groups were measured by the
datapath's unit bench at full rate over 400 groups.

.. list-table::
   :header-rows: 1

   * - ``CMAC_ENGINES``
     - datapath cells
     - datapath flops
     - cycles per group
     - latency from idle
   * - 1
     - 27,880
     - 2,904
     - 91
     - 144
   * - 2
     - 37,027
     - 3,504
     - 72
     - 125
   * - 3
     - 46,192
     - 4,093
     - 71
     - 124

The lane's stores, buffers and control add 10,820 cells (5,080 flops), so
even one engine gives about 38,700 cells a lane, against the 21,000 planned.
One engine comes nearest the plan and still meets the limit of 104 cycles and
the design aim of 96. ``CMAC_ENGINES`` is therefore 1 (commit 06d346a).

The flow's own synthesis of the whole lane at that setting (ORFS, hierarchical,
LVT first; run ``lane_place_2``) gives 53,445 cells and 6,692 um2 of standard
cells, of which 8,015 are flops. This is within the locked size of the lane
(1.5 x 42,000 logic cells), but the planned figure of 21,000 is not met. Most
of the difference is the wide port registers and buffers (data, coefficient
and result buffers, 930 pin registers) and the reciprocal (about 4,000 cells).
