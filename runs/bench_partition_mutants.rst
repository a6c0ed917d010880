bench_partition_mutants
=======================

The partitions' own mutant draws (sign-off's mutants check, default seed)
fell short of 26 of 30: the lane caught 20 and the tracker 25. Both are
tested where they stand, by the top-level bench, and the lane's list held
only the workload run. Runs of ``signoff run signoff/NAME.toml --only
mutants -j 2`` before and after the bench changes of commit 8bb0f24:

.. list-table::
   :header-rows: 1

   * - partition
     - all modules, before
     - after
     - control logic, before
     - after
   * - ``eq_lane``
     - 20 of 30
     - 26 of 30
     - 19 of 20
     - 19 of 20
   * - ``eq_tracker``
     - 25 of 30
     - 26 of 30
     - 15 of 20
     - 15 of 20

Lane survivors and their tests:

* pilot store new-slot detection stuck at 0: no second slot came in. The
  stall run, which brings slot 1, is now in the lane's list.
* update-engine headroom constant for a channel peaking at bit 7, and a
  saturated interpolated value corrupted: the test channels all peaked at
  bits 8 to 11 and never saturated. The new range run gives each layer of
  each group its own gain, from about one LSB to beyond full scale.
* data buffer clock gate's test enable stuck at 0, a coefficient set's
  loaded flag raised by the other set's load, and the covariance store's
  fetch-done stuck at 1: the top level never sends these cases. The lane's
  port bench (``tb/eq_lane_port_tb.sv``) raises ``test_mode`` over held
  beats, holds set 1 back until symbol 0 is done, and writes inverses in
  bursts while a symbol reads them.

The tracker's saturation check of ``beta`` (``eq_trk_engine.sv`` line 825)
is caught by the range run, whose layer 0 sees one path direction only and
gives a ``beta`` of 1.18.

Survivors left: in the lane, three that change no output (a writeback
length only tested as greater than 15, a reciprocal partial-product bit
that all 32,768 normalized inputs leave unchanged, and a sign test at zero)
and the final stage's result-valid stuck at 1, which needs a tag without a
valid product. In the tracker, ``slot_done`` inverted or stuck (the
builder's gate duplicates the pilot stores' busy hold), a clock gate's test
enable stuck at 0, and a solver jump-target bit that only a second slot
without a reset would use (about 8 s more than the tracker's runs allow).

The three port-bench catches count only through ``[[extra_bench]]``, which
does not count at a release, so the lane's own bench alone catches 76.7%
(listed in ``signoff/pending``). The bench passes at all three levels
(``--only bench``), and the lane's whole run at fb082fe passes its mutants
item. Coverage and gatesim were not run again at 8bb0f24 outside that
whole run.
