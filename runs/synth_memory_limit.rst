synth_memory_limit
==================

The first synthesis of both partitions stopped in Yosys before mapping:

.. code-block:: text

   - Largest single memory instance: 11776 bits (module eq_reciprocal$eq_lane.u_datapath.u_update.u_reciprocal)
   - SYNTH_MEMORY_MAX_BITS: 4096
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The inferred memories were ROMs from case tables, not register arrays: the
reciprocal's seed table (256 x 46 bits, in both partitions) and the
tracker's builder and solver programs (256 x 48 and 256 x 61 bits) and
rotation tables (64 x 40 bits). Yosys maps them to logic either way, so
``SYNTH_MEMORY_MAX_BITS`` was raised to 16,384 in the common settings, and
both syntheses then completed.
