Top level placed on the resized partitions
==========================================

The partitions came out larger than the plan's first cut (lane 216.0 x
136.6 um, tracker 149.5 x 149.0 um, against 176 x 111 and 86 x 85), so the
top level was packed again from their placed abstracts
(``make -f flow/birjand_eq/rules.mk TOP_STAGES=1 pack``), then floorplanned,
given its power grid and placed.

The packing's annealing over sequence pairs settled on

::

   sequence pair: plus (lane2 lane3 lane0 lane1 pins intake keepout tracker broadcast merge register)
                  minus (keepout pins intake tracker register merge broadcast lane0 lane1 lane2 lane3)
   die 456.192 x 458.460 um, 209146 um2, aspect 1.005
   partitions 140317 um2 (67.1%), keep-out 1600 um2
   lane channels lower 11.664, upper 11.664, west 11.880, east 11.880, tracker-lane0 11.340, tracker-lane1 11.340 um

The die grew from the plan's 368 x 372 um to 456 x 458 um. Every channel
stays within 12 um. The keep-out lies at x 132.1 to 172.1 um and y 80 to
120 um, centred one third of the die width from the west edge and 100 um from
the south edge.

Placed timing at SS with 5% OCV and 30 ps setup uncertainty, ideal clocks,
with the partitions' Liberty views written from their placed databases before
the clock tree (so the figures are estimates):

::

   worst slack max 18.5
   tns max 0.0
   worst slack min 11.0

The previous placement on the earlier partition sizes (die 486 x 509 um)
read -190 ps, on paths from the lanes' output pins across the wider band; the
tighter packing removed them. Not run: the clock trunk, routing, and flat
timing with the partitions' netlists.
