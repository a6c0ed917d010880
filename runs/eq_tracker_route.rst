eq_tracker_route
================

The tracker's first pass from detailed placement (``eq_tracker_place``,
netlist of commit 1a325a9) to GDS. The clock tree was built by
``flow/common/cts.tcl`` as of commit d10e441, global routing by
``flow/common/grt.tcl`` as of d10e441 and detailed routing at a8e63b6, each
at 6 or 7 threads beside the lane's runs.

The tracker's own tree came out at a mean flop arrival of 322.7 ps at SS
(placement estimate), above the lane's 290.5 ps, so it took no root padding.
Its one memory (the correlator's state store) was clocked 37 ps ahead of its
drivers at SS. Hold repair after the tree inserted 3,498 buffers, and 201
more after global routing.

Global routing (layer reserve 0.25, M2 to M6) converged without overflow;
against its routes setup was -6.2 ps and hold +4.6 ps. Detailed routing took
2 h 18 min at 7 threads and 24.8 GB, and ended with no violation after the
stubborn-tile iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20013.     (first pass)
   [INFO DRT-0199]   Number of violations = 2468.      (1st optimization)
   [INFO DRT-0199]   Number of violations = 1500.      (2nd optimization)
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations: 0

The final stage first stopped on the fill cells (``DPL-0050 No fillers found
for RVTN``): each threshold flavour needs fill of its own implant, so the
list now takes the fill and decap cells in L, R and SL.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
   * - detailed placement (``eq_tracker_place``)
     - +4.6
     - 0
     - -12.5
     - 72,357
   * - clock tree and repair
     - +5.3
     - 0
     - +4.3
     - 77,095
   * - global route (placement estimate / routes)
     - +22.0 / -6.2
     - 0 / -8.2
     - +4.6
     - 77,299
   * - routed, extracted, SS and FF
     - -46.7
     - -233.8
     - -0.0
     -

The worst paths after extraction end in the correlator's product registers
(``u_correlator/product_re_3[68]`` and its neighbours), eight endpoints. The
routed clock reaches the flops at SS between 265 and 302 ps (mean 285, a
37 ps spread), the clock gates at a mean of 191 ps and the memory at
231 ps. The extracted clock is about 40 ps faster than the placement
estimate on M5 said, so the common insertion target of 325 ps was set from
an estimate that the routed trees do not keep.

Not run in this pass: an ECO for the eight setup endpoints, and the tracker's
own signoff figures, which are in ``runs/signoff_eq_tracker.txt`` once the run
ends.
