# clock tree
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_INSERTION_TARGET ?= 325
export CLOCK_INSERTION_TARGET

# timing repair after the tree and after global routing
export SETUP_MARGIN = 5
export HOLD_MARGIN = 5

# routing
# Timing repair against the global routes is skipped in the lane: its first
# global route left paths 450 ps short and hold 83 ps short through long
# detours, more than repair can recover in reasonable time, and the cause is
# the floorplan (runs/eq_lane_route.rst).
# Its detailed routing is capped at 6 iterations in this pass, leaving any
# remaining violations to be counted, since the tracker's took 2 h 18 min.
ifeq ($(LEVEL),eq_lane)
export GRT_TIMING_REPAIR = 0
export ROUTE_ITERATIONS = 6
else ifeq ($(LEVEL),birjand_eq)
# The top level's first detailed-routing pass took 26 min at 8 threads and
# left 8,721 violations, so this pass stops after the second (iterations
# count from 0) to leave time for sign-off.
export GRT_TIMING_REPAIR = 1
export ROUTE_ITERATIONS = 1
else
export GRT_TIMING_REPAIR = 1
export ROUTE_ITERATIONS = 64
endif
# The lane's memory channels are 12 um wide and each takes the pins of two
# memories, so the lane routes with less reserve than the stock 0.25.
ifeq ($(LEVEL),eq_lane)
export ROUTE_ADJUSTMENT = 0.10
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
