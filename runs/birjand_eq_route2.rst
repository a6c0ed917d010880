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
