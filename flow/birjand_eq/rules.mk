# Top level birjand_eq. The Makefile includes this file for the targets
# below, and each one runs this file again as its own make with the level's
# settings, so that they never mix with the partitions'.

ifneq ($(TOP_STAGES),1)

TOP_MAKE = $(MAKE) --no-print-directory -f flow/birjand_eq/rules.mk TOP_STAGES=1

.PHONY: top-abstracts top-early-abstracts top-synth top-pack top-floorplan top-pdn top-place top-check top-early

top-abstracts:
	$(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=eq_lane abstract
	$(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=eq_tracker abstract

top-early-abstracts:
	$(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=eq_lane abstract-early
	$(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=eq_tracker abstract-early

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

.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-clock-report
top-cts: top-place
	$(TOP_MAKE) build/birjand_eq/6_cts.odb

top-grt: top-cts
	$(TOP_MAKE) build/birjand_eq/7_grt.odb

top-route: top-grt
	$(TOP_MAKE) build/birjand_eq/8_route.odb

top-eco: top-route top-abstracts
	$(TOP_MAKE) build/birjand_eq/9_eco.odb

top-final: top-eco top-abstracts
	$(TOP_MAKE) build/birjand_eq/final.odb

top-gds: top-final
	$(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=eq_lane gds
	$(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=eq_tracker gds
	$(TOP_MAKE) build/birjand_eq/final.gds

top-clock-report: top-cts
	$(TOP_MAKE) build/birjand_eq/reports/clock_tree.txt

top-early: top-synth
	signoff run signoff/birjand_eq.toml --early build/birjand_eq/synth.v

else

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

LEVEL = birjand_eq
include flow/birjand_eq/config.mk
include flow/common/closure.mk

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
	  --lane build/eq_lane/$(PARTITION_VIEWS)/eq_lane.lef \
	  --tracker build/eq_tracker/$(PARTITION_VIEWS)/eq_tracker.lef \
	  --lane-def build/eq_lane/2_floorplan.def \
	  --out flow/birjand_eq/floorplan_blocks.tcl \
	  --bumps flow/birjand_eq/bumps.toml 2>&1 | tee $(LOGS)/pack.log

$(LANE_ROUTING_VIEW): build/eq_lane/$(PARTITION_VIEWS)/eq_lane.lef scripts/routing_view.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/routing_view.py $< $@ --layer $(LANE_OBSTRUCTION_LAYER)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/synth.v $(FLOORPLAN_BLOCKS) flow/birjand_eq/floorplan.tcl $(SETTINGS) \
  $(PARTITION_LEFS) $(PARTITION_LIBS_SS)
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/birjand_eq/pdn.tcl
$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/3_pdn.odb flow/birjand_eq/place.tcl

# clock tree and routing, each stage from the database of the one before
CLOCKING = flow/birjand_eq/clocking.tcl $(PARTITION_LIBS_SS) $(PARTITION_LIBS_FF)
$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/5_place.odb flow/birjand_eq/cts.tcl $(CLOCKING)
$(BUILD_DIR)/7_grt.odb: $(BUILD_DIR)/6_cts.odb flow/birjand_eq/grt.tcl
	mkdir -p $(LOGS)
	rm -f $@ $(BUILD_DIR)/7_grt_repaired.odb
	GRT_SESSION=repair $(OPENROAD) flow/birjand_eq/grt.tcl 2>&1 | tee $(LOGS)/7_grt.log
	GRT_SESSION=route $(OPENROAD) flow/birjand_eq/grt.tcl 2>&1 | tee $(LOGS)/7_grt_route.log
	test -f $@
$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/7_grt.odb flow/birjand_eq/route.tcl

# Repair of the routed database: slew and capacitance, setup by sizing and
# hold by buffers, against the routed partitions' views as the final stage
# and sign-off read them. Each database is extracted in a session of its
# own, and the repaired one is checked one mode and corner a session.
# Every check runs, and a miss in any removes 9_eco.odb.
ECO_OPENROAD = PARTITION_LIBS_SS="$(ROUTED_LIBS_SS)" PARTITION_LIBS_FF="$(ROUTED_LIBS_FF)" \
  openroad -no_init -exit -threads $(ECO_THREADS)
$(BUILD_DIR)/9_eco.odb: $(BUILD_DIR)/8_route.odb flow/birjand_eq/eco.tcl flow/common/eco.tcl $(ROUTED_LIBS_SS) $(ROUTED_LIBS_FF)
	mkdir -p $(LOGS)
	ECO_ROLE=extract ECO_INPUT=8_route $(OPENROAD) flow/birjand_eq/eco.tcl 2>&1 | tee $(LOGS)/9_eco_extract.log
	$(ECO_OPENROAD) flow/birjand_eq/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log
	ECO_ROLE=extract ECO_INPUT=9_eco $(OPENROAD) flow/birjand_eq/eco.tcl 2>&1 | tee $(LOGS)/9_eco_extract_repaired.log
	failed=""; \
	for check in func_ss func_ff shift_ss shift_ff; do \
	  ECO_ROLE=$$check $(ECO_OPENROAD) flow/birjand_eq/eco.tcl 2>&1 | tee $(LOGS)/9_eco_$$check.log || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco: checks failed:$$failed"; exit 1; fi
	rm -f $(BUILD_DIR)/8_route.spef $(BUILD_DIR)/9_eco.spef

# fill, extraction and the hand-off netlist, from the hold ECO's database.
# FINAL_INPUT=8_route on the command line takes the routed database as it
# is, without the ECO, for a pass whose ECO routing does not end in time;
# the run's record then says so.
FINAL_INPUT ?= 9_eco
export FINAL_INPUT
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINAL_INPUT).odb flow/birjand_eq/final.tcl $(ROUTED_LIBS_SS) $(ROUTED_LIBS_FF)
	mkdir -p $(LOGS)
	PARTITION_LIBS_SS="$(ROUTED_LIBS_SS)" PARTITION_LIBS_FF="$(ROUTED_LIBS_FF)" \
	  $(OPENROAD) flow/birjand_eq/final.tcl 2>&1 | tee $(LOGS)/final.log

# Clock figures, one corner per session: after the tree from placement
# estimates, and after extraction.
$(BUILD_DIR)/reports/clock_tree.txt: $(BUILD_DIR)/6_cts.odb flow/birjand_eq/clock_report.tcl $(CLOCKING)
	for corner in ss ff; do \
	  CLOCK_STAGE=6_cts CLOCK_CORNER=$$corner $(OPENROAD) flow/birjand_eq/clock_report.tcl \
	    > $(LOGS)/clock_tree_$$corner.log 2>&1 || { tail $(LOGS)/clock_tree_$$corner.log; exit 1; }; \
	done
	cat $(BUILD_DIR)/reports/clock_tree_6_cts_ss.txt $(BUILD_DIR)/reports/clock_tree_6_cts_ff.txt > $@

$(BUILD_DIR)/reports/clock_tree_final.txt: $(BUILD_DIR)/final.odb flow/birjand_eq/clock_report.tcl $(CLOCKING)
	for corner in ss ff; do \
	  CLOCK_STAGE=final CLOCK_CORNER=$$corner $(OPENROAD) flow/birjand_eq/clock_report.tcl \
	    > $(LOGS)/clock_tree_final_$$corner.log 2>&1 || { tail $(LOGS)/clock_tree_final_$$corner.log; exit 1; }; \
	done
	cat $(BUILD_DIR)/reports/clock_tree_final_ss.txt $(BUILD_DIR)/reports/clock_tree_final_ff.txt > $@

# GDS from the final DEF with the partitions' own GDS merged in. The
# technology file finds the LEFs relative to the DEF's folder, or the
# stream loses its vias.
PARTITION_GDS = $(foreach name,$(PARTITIONS),build/$(name)/final.gds)
KLAYOUT_DIR = $(BUILD_DIR)/klayout
CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(PARTITION_GDS)
	mkdir -p $(KLAYOUT_DIR)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KLAYOUT_DIR)/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(KLAYOUT_DIR)/klayout.lyt \
	  --lef-files $(KLAYOUT_DIR)/tech.lef $(CELL_LEFS) $(ADDITIONAL_LEFS) $(PARTITION_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(CELL_GDS) $(PARTITION_GDS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/final.tmp.gds \
	  -rd tech_file=$(KLAYOUT_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	! grep 'Joining path' $(LOGS)/gds.log
	mv $(BUILD_DIR)/final.tmp.gds $@

$(BUILD_DIR)/%.odb:
	mkdir -p $(LOGS)
	$(OPENROAD) flow/birjand_eq/$(word 2,$(subst _, ,$*)).tcl 2>&1 | tee $(LOGS)/$*.log

check: $(BUILD_DIR)/5_place.odb flow/birjand_eq/check.tcl
	$(OPENROAD) flow/birjand_eq/check.tcl 2>&1 | tee $(LOGS)/check.log
	$(PYTHON_EXE) scripts/check_layout.py birjand_eq --def $(BUILD_DIR)/5_place.def --lefs $(PARTITION_LEFS)

# any script in the level's environment, for inspection
.PHONY: run
run:
	$(OPENROAD) $(SCRIPT)

endif
