# clock tree
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_INSERTION_TARGET ?= 325
export CLOCK_INSERTION_TARGET

# timing repair after the tree and after global routing
export SETUP_MARGIN = 5
export HOLD_MARGIN = 5

# routing
# Setup repair against the global routes is skipped in the lane: its first
# global route left paths 450 ps short through long detours, more than
# repair can recover, and the cause is the floorplan (runs/eq_lane_route.rst).
ifeq ($(LEVEL),eq_lane)
export GRT_SETUP_REPAIR = 0
else
export GRT_SETUP_REPAIR = 1
endif
export ROUTE_ITERATIONS = 24
# The lane's memory channels are 12 um wide and each takes the pins of two
# memories, so the lane routes with less reserve than the stock 0.25.
ifeq ($(LEVEL),eq_lane)
export ROUTE_ADJUSTMENT = 0.10
else
export ROUTE_ADJUSTMENT = 0.25
endif
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
