export DESIGN_NAME = eq_lane
export DESIGN_NICKNAME = eq_lane
include flow/common/settings.mk

export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/eq_lane.json"))["files"]))')
export SDC_FILE = flow/eq_lane/func.sdc

# floorplan
export CORE_UTILIZATION = 0.52
export CORE_ASPECT_RATIO = 0.63
export PIN_LAYER = M5

# power
export SUPPLY_PIN_LAYER = M6

# routing
export MAX_ROUTING_LAYER = M5
