Tracker covariance builder
==========================

On the shared engine the covariance builder took DMRS index 2 at 299.2
cycles a resource block, so with pilots offered at full rate the slot ended
275,324 cycles after the first offer of its last pilot word, against 245,760
(design review T1). The builder now has a datapath of its own. It issues the
builder program's operations in a fixed slot order, one complex product a
cycle from three real products, two of them on the engine's multipliers in
the cycles that the solver leaves free. The engine runs the solver program
alone. The reasons for this structure are in the Tracker chapter, Builder
throughput.

The first synthesis of the new RTL (``make eq_tracker-synth`` at two
threads) read 91,051 cells, of which 18,435 in the builder, and sign-off's
size check failed:

::

    FAIL  size         1 of 2 items passed, 36 s
            fail cells: 84384 cells (at most 84000), buffers and ties aside; 56000 planned

The builder kept a 256-bit covariance output register behind its staging,
and its staging, residual and accumulator registers had write enables, which
the kit maps to a multiplexer on every flop. The output register was dropped,
since the staging stays unchanged until well after the partition's output
register has taken it, and the other three got clock gates as the engine's
register file has. The second synthesis read 88,656 cells:

::

    PASS  size         2 of 2 items passed, 38 s
    PASS  bench        9 of 9 items passed, 79 s
    figures: bench_pilot_cycles=27164 bench_group_symbol_cycles=91 bench_first_result_cycles=930 bench_symbol_change_cycles=0 synth_cells=88655

.. list-table::
   :header-rows: 1

   * - figure
     - shared engine (03d8530)
     - first synthesis
     - builder's own datapath
   * - flow's synthesis, cells
     - 82,060
     - 91,051
     - 88,656
   * - builder, cells
     -
     - 18,435
     - 16,273
   * - engine, cells
     - 27,638
     - 22,044
     - 21,632
   * - size check, logic cells (at most 84,000)
     - 75,951
     - 84,384
     - 82,269
   * - DMRS index 2 taken in, cycles (workload run)
     - 64,915
     - 25,862
     - 25,862
   * - slot time from the first offer of the last pilot word
     - 275,324
     - 235,633
     - 235,633
   * - ``first_result_cycles``
     - 1,568
     - 930
     - 930
   * - worst setup, synthesized netlist without wires, SS
     - +27.6 ps
     - not run
     - -17.3 ps (correlator), builder +111.9 ps

The timing figures are estimates from OpenSTA on the synthesized netlist
with an ideal clock and no wires. The worst path is the correlator's, whose
RTL did not change, from its registered beat operands through the products
into stage 3. Its slack moved by about 45 ps with the mapping.

The unit bench matched the model in its four runs, also with the
sequencer's permission for covariance writes held low in 255 of every 256
cycles in a copy of the RTL, which makes the builder wait for its staging
(514 cycles a block). It failed with the output rounding constant changed
from 128 to 127. The top level's coverage (96.1% of lines, 91.0% of
branches) and mutant draw (28 of 30, control 15 of 20) pass their bars. The
tracker was not placed or routed in this revision.
