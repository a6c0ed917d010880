bench_slot_time
===============

The bench counted the slot time from the handshake of the slot's last pilot
word, so the covariance builder's pacing of DMRS index 2 (design review T1)
left every slot figure inside the 245,760-cycle limit. Counting from the
first offer of that word does not change this: the pilot source offers the
words in order and holds each until it is taken, so the last word is first
offered one cycle before its handshake. The workload run read it so:

.. code-block:: text

   slot: 211712 cycles from the first offer of the last pilot word to the last result word, limit 245760
   slot: last pilot word offered at cycle 67552, taken at cycle 67553

The bench now takes the estimator to have DMRS index 2 one word a cycle from
the first offer of its first word, and counts the slot, and
``first_result_cycles``, from the cycle in which the last word is due. The
locked slot goal reads ``bench_first_result_cycles``, so it sees the new
count without a change to its formula. The workload run no longer fails on
its own slot time, because a failing run would stop the mutant and
gate-level checks at all three levels; the goal judges it, and the full-slot
run still fails.

.. code-block:: text

   slot: 275345 cycles from the last pilot word at full rate to the last result word, limit 245760
   slot: last pilot word due at cycle 3919, first offered at cycle 67552, taken at cycle 67553, last result word at cycle 279264
   pilot words: DMRS index 0 in 1280 cycles, index 1 in 1300, index 2 in 64934
   fail slot_cycles: 2.7532e+05 (at most 2.4576e+05)

.. list-table::
   :header-rows: 1

   * - figure
     - from the word taken
     - from the word due
   * - ``first_result_cycles`` (workload)
     - 1,570
     - 65,203
   * - slot goal, ``slot_cycles``
     - 211,689
     - 275,322
   * - slot, workload run
     - 211,711
     - 275,345
   * - slot 0 and slot 1, ``scripts/run_slot.sh``
     - 211,711
     - 275,345 each

Commands: ``THREADS=2 scripts/run_slot.sh +test=workload``,
``THREADS=1 scripts/run_slot.sh`` (two slots, ends ``BENCH FAIL: 2
errors``), and ``signoff run signoff/birjand_eq.toml --only
design,bench,goals -j 2`` (bench 16 of 16 items, goals fail on
``slot_cycles``). The 275,345 cycles agree with the review's estimate of
about 275,300. The figure stays over the limit until the builder takes
DMRS index 2 within about 35,350 cycles.

Not run: coverage, mutants and gatesim with the new runs, and the partitions'
whole runs. ``runs/signoff.csv`` still holds 1,569 for
``bench_first_result_cycles`` and 211,688 for ``slot_cycles``, so sign-off's
record check will differ until the next recorded whole run.
