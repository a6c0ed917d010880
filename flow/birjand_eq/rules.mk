# Top level birjand_eq. The Makefile includes this file for the targets
# below, and each one runs this file again as its own make with the level's
# settings, so that they never mix with the partitions'.

ifneq ($(TOP_STAGES),1)

TOP_MAKE = $(MAKE) --no-print-directory -f flow/birjand_eq/rules.mk TOP_STAGES=1

.PHONY: top-abstracts top-synth top-pack top-floorplan top-pdn top-place top-check top-early

top-abstracts:
	$(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=eq_lane abstract
	$(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=eq_tracker abstract

top-synth:
	$(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=birjand_eq synth

top-pack: top-abstracts
	$(TOP_MAKE) pack

top-floorplan: top-abstracts top-synth
	$(TOP_MAKE) build/birjand_eq/2_floorplan.odb

top-pdn: top-floorplan
	$(TOP_MAKE) build/birjand_eq/3_pdn.odb

top-place: top-pdn
	$(TOP_MAKE) build/birjand_eq/5_place.odb

top-check: top-place
	$(TOP_MAKE) check

top-early: top-synth
	signoff run signoff/birjand_eq.toml --early build/birjand_eq/synth.v

else

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

LEVEL = birjand_eq
include flow/birjand_eq/config.mk

export LEVEL
export FLOW_DIR = flow/birjand_eq
export FLOW_COMMON = flow/common
export BUILD_DIR = build/birjand_eq
export PARTITION_LEFS
NUM_CORES ?= 4
export NUM_CORES

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
LOGS = $(BUILD_DIR)/logs
SETTINGS = flow/common/settings.mk flow/common/stage.tcl flow/birjand_eq/views.tcl \
  flow/birjand_eq/config.mk flow/birjand_eq/func.sdc

# The packing is committed. This target derives it again from the
# partitions' abstracts and the lane's memory placement.
.PHONY: pack check
pack:
	mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/pack_floorplan.py \
	  --lane build/eq_lane/abstract/eq_lane.lef \
	  --tracker build/eq_tracker/abstract/eq_tracker.lef \
	  --lane-def build/eq_lane/2_floorplan.def \
	  --out flow/birjand_eq/floorplan_blocks.tcl \
	  --bumps flow/birjand_eq/bumps.toml 2>&1 | tee $(LOGS)/pack.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/synth.v $(FLOORPLAN_BLOCKS) flow/birjand_eq/floorplan.tcl $(SETTINGS) \
  $(PARTITION_LEFS) $(PARTITION_LIBS_SS)
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/birjand_eq/pdn.tcl
$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/3_pdn.odb flow/birjand_eq/place.tcl

$(BUILD_DIR)/%.odb:
	mkdir -p $(LOGS)
	$(OPENROAD) flow/birjand_eq/$(word 2,$(subst _, ,$*)).tcl 2>&1 | tee $(LOGS)/$*.log

check: $(BUILD_DIR)/5_place.odb flow/birjand_eq/check.tcl
	$(OPENROAD) flow/birjand_eq/check.tcl 2>&1 | tee $(LOGS)/check.log
	$(PYTHON_EXE) scripts/check_layout.py birjand_eq --def $(BUILD_DIR)/5_place.def

endif
