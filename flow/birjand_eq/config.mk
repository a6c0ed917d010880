export DESIGN_NAME = birjand_eq
export DESIGN_NICKNAME = birjand_eq
include flow/common/settings.mk

export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = flow/birjand_eq/func.sdc

# The partitions are hardened on their own, so the top level's synthesis
# keeps them as black boxes and its stages read their abstracts.
export SYNTH_BLACKBOXES = eq_lane eq_tracker
export SYNTH_CANONICALIZE_TCL = $(CURDIR)/flow/birjand_eq/synth_blackboxes.tcl
PARTITIONS = eq_lane eq_tracker
PARTITION_LEFS = $(foreach name,$(PARTITIONS),build/$(name)/abstract/$(name).lef)
export PARTITION_LIBS_SS = $(foreach name,$(PARTITIONS),build/$(name)/abstract/$(name)_ss.lib)
export PARTITION_LIBS_FF = $(foreach name,$(PARTITIONS),build/$(name)/abstract/$(name)_ff.lib)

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
