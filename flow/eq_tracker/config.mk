export DESIGN_NAME = eq_tracker
export DESIGN_NICKNAME = eq_tracker
include flow/common/settings.mk

export VERILOG_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/eq_tracker.json"))["files"]))')
export SDC_FILE = flow/eq_tracker/func.sdc

# synthesis
export SYNTH_CANONICALIZE_TCL = $(CURDIR)/flow/eq_tracker/synth_registers.tcl

# floorplan
# The tracker stands in the top level's south band beside the keep-out, so
# it is wide and low. At 0.51 (height over width) the present netlist gives
# a tracker as tall as the band that the keep-out sets, less the band's
# channel and edge gap.
export CORE_UTILIZATION = 0.54
export CORE_ASPECT_RATIO = 0.51
export PIN_LAYER = M5

# power
export SUPPLY_PIN_LAYER = M7

# routing
export MAX_ROUTING_LAYER = M6
