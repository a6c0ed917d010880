export DESIGN_NAME = birjand_eq
export DESIGN_NICKNAME = birjand_eq
include flow/common/settings.mk

export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = flow/birjand_eq/func.sdc

# The partitions are hardened on their own, so the top level's synthesis
# keeps them as black boxes and its stages read their abstracts.
export SYNTH_BLACKBOXES = eq_lane eq_tracker
export SYNTH_CANONICALIZE_TCL = $(CURDIR)/flow/birjand_eq/synth_blackboxes.tcl
# The top level is placed, clocked and routed against the partitions'
# routed views. The early views (abstract_8_cts, from the clock-tree
# databases) put the lane's clock tree paths 58 to 113 ps later at SS than
# routing did, and a top level balanced to them clocked its merge and
# broadcast registers about 85 ps too late: hold -45.4 ps at the routed
# database (runs/birjand_eq_route5.rst). A start before the partitions are
# routed can still use the early views: make top-early-abstracts, then the
# top's stages with PARTITION_VIEWS=abstract_8_cts on the command line.
PARTITIONS = eq_lane eq_tracker
PARTITION_VIEWS = abstract
# Global route halves M6's capacity over a partition's obstruction on M5,
# but not over an obstruction of the top level (runs/top_hub.rst). The top
# level therefore reads the lane through a view without its M5 obstruction
# and blocks M5 over each lane itself (floorplan.tcl).
export LANE_OBSTRUCTION_LAYER = M5
LANE_ROUTING_VIEW = build/birjand_eq/views/$(PARTITION_VIEWS)/eq_lane.lef
PARTITION_LEFS = $(LANE_ROUTING_VIEW) build/eq_tracker/$(PARTITION_VIEWS)/eq_tracker.lef
export PARTITION_LIBS_SS = $(foreach name,$(PARTITIONS),build/$(name)/$(PARTITION_VIEWS)/$(name)_ss.lib)
export PARTITION_LIBS_FF = $(foreach name,$(PARTITIONS),build/$(name)/$(PARTITION_VIEWS)/$(name)_ff.lib)
ROUTED_LIBS_SS = $(foreach name,$(PARTITIONS),build/$(name)/abstract/$(name)_ss.lib)
ROUTED_LIBS_FF = $(foreach name,$(PARTITIONS),build/$(name)/abstract/$(name)_ff.lib)

# floorplan
export FLOORPLAN_BLOCKS = flow/birjand_eq/floorplan_blocks.tcl
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export PARTITION_HALO = 2.16

# power: the bumps land on M9, the partitions' pins are on M6 and M7
export SUPPLY_PIN_LAYER = M9
export LANE_SUPPLY_LAYER = M6
export TRACKER_SUPPLY_LAYER = M7

# routing: the top level's signals reach M7, over the lanes on M6 and M7
export MAX_ROUTING_LAYER = M7

# scan: one chain on clk and one on reg_clk
export SCAN_CHAINS = 2
export PLACE_DENSITY = 0.55

# clock tree: the trunk and branches are placed by flow/birjand_eq/cts.tcl,
# a buffer at most every TRUNK_SEGMENT um along the channels. In SLVT the
# lane pins are reached 39 ps sooner at SS than in LVT.
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TRUNK_SEGMENT = 100
export BRANCH_PIN_OFFSET = 3.5
# The top level's clock nets that drive buffers run on M6 and M7, and the
# estimates give its clock wires M6's resistance. On M4 to M7 with M5's
# resistance in the estimates, each 100 um segment of the trunk took about
# 57 ps at SS and the lanes' clock pins were reached at about 330 ps, of
# the 595 ps that the whole insertion may take; M6 has 61% of M5's
# resistance per um.
export MIN_CLOCK_ROUTING_LAYER = M6
export TOP_CLOCK_WIRE_LAYER = M6

# padding of the branches to a common arrival at the registers: the first
# guess of a pad's delay, and the most pads in all
export CLOCK_PAD_STEP = 25
export CLOCK_PAD_LIMIT = 200

# GDS: the partitions' memories are abstract cells without layout
GDS_ALLOW_EMPTY = fakeram.*
