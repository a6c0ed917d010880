# clock tree
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
# Layer whose resistance the estimates before routing give clock wires.
# Global routing puts the leaf nets on M2 and M3, but with M3 the lane took
# 14,300 hold buffers and still missed hold by 40.4 ps on the routes, where
# M5 took 3,152 and missed by 52.1 ps (runs/second_pass_partitions.rst).
export CLOCK_WIRE_LAYER = M5

# How far a memory's clock lead may stay outside its aim, summed over SS
# and FF, once the clock stage's search has used its attempts, ps
export LEAD_TOLERANCE = 5

# timing repair after the tree and after global routing
export SETUP_MARGIN = 5
export HOLD_MARGIN = 5

# routing
# The lane's detailed routing is capped at 20 iterations, leaving any
# remaining violations to be counted, since its first floorplan took
# 1 h 36 min for 6 (runs/eq_lane_route.rst); the router stops earlier once
# it reaches none, and passes past the sixth work only where violations are.
# The lane repairs hold at global route against the first routes'
# parasitics read back as annotations (3, see flow/common/grt.tcl).
ifeq ($(LEVEL),eq_lane)
export GRT_TIMING_REPAIR = 3
export ROUTE_ITERATIONS = 20
else ifeq ($(LEVEL),birjand_eq)
# The top level's detailed routing was capped at two passes while five nets
# crossed the tracker in its global routes and left 1,431 violations
# (runs/birjand_eq_route2.rst). With those nets buffered round the tracker
# it runs until it converges, up to 16 passes.
export GRT_TIMING_REPAIR = 1
export ROUTE_ITERATIONS = 15
else
# The tracker's incremental routing after repair stopped on GRT-0228 (an
# edge usage of 65535) on the pipelined RTL, so it repairs like the lane.
export GRT_TIMING_REPAIR = 2
export ROUTE_ITERATIONS = 64
endif
# At the stock reserve of 0.25 the lane's global route keeps 34 gcells of
# overflow at the dense run of pins beside its clock pin, and design-rule
# repair against those routes stalls; at 0.15 it converges
# (runs/eq_lane_route2.rst).
ifeq ($(LEVEL),eq_lane)
export ROUTE_ADJUSTMENT = 0.15
else
export ROUTE_ADJUSTMENT = 0.25
endif

# The top level's congestion rounds take minutes each while the band's
# channels overflow, so a floorplan that needs many has failed already.
ifeq ($(LEVEL),birjand_eq)
export GRT_CONGESTION_ITERATIONS = 10
else
export GRT_CONGESTION_ITERATIONS = 30
endif
# fill and decap in each threshold flavour, since each implant layer needs its own
FILL_MASTERS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,L R SL,$(foreach name,$(FILL_MASTERS),$(name)_ASAP7_75t_$(vt)))

# Repair of the routed database. Setup is sized for at most this many
# passes. Each routing round runs the router's own schedule up to pass
# ECO_ROUTE_PASSES, counted from 0. Its first two passes rip up and route
# every window of the die (13 and 18 minutes at the top level on four
# threads, however few nets are routed), the rest work only where
# violations are and take under two minutes each. Held nets in the
# violations that a round leaves are routed again in the next, up to
# ECO_ROUTE_ROUNDS rounds. The repair runs at a fixed thread count
# whatever NUM_CORES is, so that a rerun routes the same way.
export ECO_SETUP_PASSES = 5
# register clock pins over this slew at SS get a buffer of their own in the
# routed repair, ps (sign-off's limit is 60 ps at TT)
export FIX_CLOCK_SLEW = 55
# Nets that the routed repair routes again: the changed ones and their
# neighbours (incremental), or every net from the global routes (full),
# since the lane's incremental routing stopped on DRT-1231 twice
# (runs/second_pass_partitions.rst).
ifeq ($(LEVEL),eq_lane)
export FIX_ROUTE = full
export FIX_SETUP_BUFFERING = 1
else
export FIX_ROUTE = incremental
export FIX_SETUP_BUFFERING = 0
endif
# Routing rounds of the routed repair, each after a DRT-1231 stop
export FIX_ROUNDS = 4
export ECO_ROUTE_PASSES = 5
export ECO_ROUTE_ROUNDS = 3
export ECO_THREADS = 4
# The partitions' rework after the routed repair routes in rounds of a
# session each, each round up to this pass of the router. On the lane the
# third round went 743 -> 22 violations in five passes and left 3, and with
# 20 passes came down to 1 by the tenth (runs/second_pass_partitions.rst).
export REWORK_ROUTE_PASSES = 20
# The slew limit of the libraries at SS (their default max_transition, which
# sign-off's electrical check reads), and the share below it to which the
# rework repairs slew, since its routing moves the slews it repaired against
# by up to 9.4% (runs/second_pass_partitions.rst).
export SLEW_LIMIT = 320
export REWORK_SLEW_MARGIN = 15
export REWORK_ROUNDS = 4
# Which nets the rework routes: the changed ones with the others held
# (changed), or every net, the clock nets included (full), since on the lane
# every round of the first way left a spacing violation at a pilot memory's
# side (runs/second_pass_partitions.rst).
ifeq ($(LEVEL),eq_lane)
export REWORK_ROUTE = full
else
export REWORK_ROUTE = changed
endif
