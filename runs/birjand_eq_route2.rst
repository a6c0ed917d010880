birjand_eq_route2
=================

The top level's second pass from the floorplan, on partition views written
from the routed and extracted partitions (lane ``eq_lane_route``, tracker
``eq_tracker_route``), with the abstracts' obstructions clipped to the die.

Cause of the overflow
---------------------

The first pass's global route left 105,937 overflow after one round,
14,000 of its 16,873 congested cells over the tracker and in the channel
between it and the lower lanes. Counted on that pass's placed database, the
nets whose pins lie on both sides of the vertical line through the tracker's
middle (x = 250 um) are:

.. code-block:: text

   x=200 crossing nets: band-only 235, reaching lower lanes 652, reaching upper lanes 3
   x=250 crossing nets: band-only 418, reaching lower lanes 724, reaching upper lanes 6
   x=300 crossing nets: band-only 591, reaching lower lanes 351, reaching upper lanes 1

The tracker obstructs M1 to M6, so the 418 nets of the band alone have only
the 11.3 um channel above it and 6.5 um below. On M4 and M6 at the stock
reserve a channel carries about 27 horizontal tracks per um, about 300 in
the upper channel. Two trials of more congestion rounds on the first pass's
database did not finish within 90 min (one round took minutes).

Fix
---

``scripts/pack_floorplan.py`` gives the tracker a 30 um channel to the
lanes. The die grows from 456.192 x 458.460 to 456.192 x 476.280 um, the
bumps are laid again over the new height, and the clock pin moves with the
row channel to y = 327.51 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (11.3 um)
     - second pass (30 um)
   * - global route overflow
     - 105,937 after one round
     - 1,305 (M3 only, at most 1 a cell) after ten rounds
   * - setup / hold against the first routes
     - -90.1 / -38.6 ps
     - -51.4 / -38.8 ps
   * - setup / hold after setup repair
     - not run
     - +34.4 / -38.8 ps

At global route, repair_design had not finished its first pass after
30 min, and hold repair had not finished its first pass after 20 min in a
trial on the same database; both were stopped. The stage now repairs setup
only, and design rules and hold rest on the repair after the tree, which
stopped at its hold-buffer limit with -32.6 ps left (2,991 buffers). The
worst hold paths are the lanes' result outputs into the merge registers
(``u_merge/result_data``) and the data pins into their registers.

Detailed routing, fill and extraction
-------------------------------------

Pin access found every partition pin. The first pass of detailed routing
took 26 min at 8 threads and left 8,721 violations; the second was on
course for 35 min. With no time left for more passes and the sign-off run
in this session, the run was started again at 11 threads and capped at two
passes (``ROUTE_ITERATIONS = 1``, counted from 0), 39 min 46 s and 16.2 GB
at peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8721.
   [INFO DRT-0199]   Number of violations = 1431.
   antenna violations: 0

Of the 1,431 left, the router's report lists 385 end-of-line keep-outs,
354 shorts, 293 rechecks, 166 metal spacings and 121 cut spacings. Fill,
extraction and the GDS with the partitions merged ran in 5 min; the stream
joined no DEF path.

.. list-table::
   :header-rows: 1

   * - figure (OpenROAD, partition views)
     - global route, after repair
     - routed, extracted
   * - setup WNS
     - +34.4 ps
     - +25.4 ps
   * - hold WNS / TNS
     - -38.8 / -4,730 ps
     - -28.8 / -2,630 ps

Sign-off and flat figures
-------------------------

The whole sign-off run (both modes, 12 cores, ``runs/signoff_birjand_eq.txt``)
found setup met, hold -25.5 ps at SS and -28.8 ps at FF (the lanes'
``res_data`` into ``u_merge/result_data`` and one scan path), static IR
drop of 4.95% and 5.00% against 2.5%, worst at (103.9, 182.3) um in the
widened channel under lane 0, slew of 2.67 ns at the intake clock gates'
test enables on the unbuffered ``test_mode`` net, port skew 54.9 ps against
50.9, and the router's violations in its routing item. Its mutant draw and
bench passed.

Flat timing over every netlist and SPEF of both levels
(``runs/flat_timing_route.txt``) and the flat clock report
(``runs/flat_clocks_route.txt``) ran on the same databases. The clock
report was first started into the same folder while flat timing was
running and cleared the func reports on disk; flat timing had read them by
then, so its summary stands, and the clock report was run again into its
own folder (the Makefile now gives it one).

.. list-table::
   :header-rows: 1

   * - flat figure
     - SS
     - FF
   * - setup WNS, func
     - -522.5 ps (the lane's own paths)
     - -17.1 ps
   * - hold WNS
     - -62.5 ps
     - -91.5 ps
   * - hold across partition boundaries
     - -24.4 ps (lane 0 to top)
     - -34.8 ps (lane 2 to top)
   * - insertion, latest arrival
     - 732.3 ps
     - 520.5 ps
   * - skew, flops and memory clock pins
     - 260.8 ps
     - 197.8 ps

Not done in this pass: further detailed-routing passes, hold repair at the
top level after routing, buffering of ``test_mode``, and the IR drop's
analysis.
