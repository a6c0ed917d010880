export PLATFORM = asap7

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1017.25

# The reciprocal's seed table and the tracker's program and rotation ROMs
# are read as memories of up to 15,616 bits, though they map to logic.
export SYNTH_MEMORY_MAX_BITS = 16384

# memories
SRAM_MASTERS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# The platform overwrites DONT_USE_CELLS, so make passes this list on the
# command line. DFFHQx4 has no scan twin.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# own stages
export PLACE_SITE = asap7sc7p5t
export ROW_HEIGHT = 0.27
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.16
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MIN_CLOCK_ROUTING_LAYER = M4
export SCAN_CHAINS = 4
export SCAN_AVOID_LAST = *stage1*
export STAGE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFHQNx*_ASAP7*
export PLACE_DENSITY = 0.62
export GLOBAL_PLACEMENT_ARGS = -timing_driven
