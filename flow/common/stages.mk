SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

ifeq ($(LEVEL),)
$(error LEVEL is not set)
endif
include flow/$(LEVEL)/config.mk

export LEVEL
export FLOW_DIR = flow/$(LEVEL)
export FLOW_COMMON = flow/common
export BUILD_DIR = build/$(LEVEL)
NUM_CORES ?= 4
export NUM_CORES

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
LOGS = $(BUILD_DIR)/logs
SETTINGS = flow/common/settings.mk flow/common/stage.tcl \
  flow/$(LEVEL)/config.mk flow/$(LEVEL)/func.sdc

# synthesis by ORFS
ORFS_WORK = $(CURDIR)/$(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(LEVEL)/base

$(BUILD_DIR)/synth.v: $(VERILOG_FILES) $(wildcard designs/$(LEVEL).json) flow/common/settings.mk flow/$(LEVEL)/config.mk
	@test -n "$(VERILOG_FILES)" || { echo "designs/$(LEVEL).json lists no RTL"; exit 1; }
	mkdir -p $(LOGS)
	rm -f $(ORFS_RESULTS)/1_*
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	  $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(BUILD_DIR)/synth_stat.txt

# own stages, each from the database of the one before
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/synth.v flow/common/floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(SETTINGS)
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/common/pdn.tcl
$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/3_pdn.odb flow/common/scan.tcl
$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_scan.odb flow/common/place.tcl $(BUILD_DIR)/place_settings.txt
$(BUILD_DIR)/6_repair.odb: $(BUILD_DIR)/5_place.odb flow/common/repair.tcl
$(BUILD_DIR)/7_detail.odb: $(BUILD_DIR)/6_repair.odb flow/common/detail.tcl

# Placement settings may come from the command line (ci-place), so they are
# kept in a file that changes only with them and reruns the stage.
.PHONY: FORCE
$(BUILD_DIR)/place_settings.txt: FORCE
	@mkdir -p $(BUILD_DIR)
	@echo "GLOBAL_PLACEMENT_ARGS=$(GLOBAL_PLACEMENT_ARGS) PLACE_DENSITY=$(PLACE_DENSITY)" | cmp -s - $@ \
	  || echo "GLOBAL_PLACEMENT_ARGS=$(GLOBAL_PLACEMENT_ARGS) PLACE_DENSITY=$(PLACE_DENSITY)" > $@

$(BUILD_DIR)/%.odb:
	mkdir -p $(LOGS)
	$(OPENROAD) flow/common/$(word 2,$(subst _, ,$*)).tcl 2>&1 | tee $(LOGS)/$*.log

.PHONY: synth floorplan pdn scan place repair detail check abstract
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb
repair: $(BUILD_DIR)/6_repair.odb
detail: $(BUILD_DIR)/7_detail.odb

# constraints, macros and supplies of a placed database
check: $(BUILD_DIR)/5_place.odb flow/common/check.tcl
	$(OPENROAD) flow/common/check.tcl 2>&1 | tee $(LOGS)/check.log
	$(PYTHON_EXE) scripts/check_layout.py $(LEVEL) --def $(BUILD_DIR)/5_place.def

# timing views for the top level, one corner a session
ABSTRACT = $(BUILD_DIR)/abstract
abstract: $(ABSTRACT)/$(LEVEL).lef $(ABSTRACT)/$(LEVEL)_ss.lib $(ABSTRACT)/$(LEVEL)_ff.lib

$(ABSTRACT)/$(LEVEL).lef $(ABSTRACT)/$(LEVEL)_ss.lib: $(BUILD_DIR)/7_detail.odb flow/common/abstract.tcl
	mkdir -p $(ABSTRACT)
	ABSTRACT_CORNER=ss $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(LOGS)/abstract_ss.log

$(ABSTRACT)/$(LEVEL)_ff.lib: $(BUILD_DIR)/7_detail.odb flow/common/abstract.tcl
	mkdir -p $(ABSTRACT)
	ABSTRACT_CORNER=ff $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(LOGS)/abstract_ff.log

# any script in the level's environment, for inspection
.PHONY: run
run:
	$(OPENROAD) $(SCRIPT)
