Tracker placement after the size rework
=======================================

``make eq_tracker-detail NUM_CORES=8`` on commit 1a325a9 (the tracker with one
shared engine and a clock gate per register-file entry).

The flow's synthesis gives 73,865 cells and 10,884 um2 with the memory. At the
starting utilization of 54% the core is 147.3 x 146.9 um (die 149.5 x
149.0 um), against the plan's 86 x 85 um, because the tracker is three times
the planned cell count (``tracker_size.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - SLVT
   * - global placement
     - -8.7 ps
     - -42.8 ps
     - -11.9 ps
     - 71,704
     - 16.7%
   * - repair
     - +3.7 ps
     - 0
     - +14.9 ps
     -
     -
   * - detailed placement
     - +4.6 ps
     - 0
     - -12.5 ps
     - 72,357
     - 16.6%

Timing is at SS with 5% OCV and 30 ps setup uncertainty on ideal clocks, so
hold is not yet meaningful. The placed slack is within the stage's target
(-51 ps). The partition's size moves the top level's packing, which is
derived again from this placement's abstract.
