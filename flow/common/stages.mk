SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

ifeq ($(LEVEL),)
$(error LEVEL is not set)
endif
include flow/$(LEVEL)/config.mk
include flow/common/closure.mk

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

# The RTL list is kept in a file that changes only with it, so that the
# bench's part of designs/LEVEL.json does not rerun synthesis.
$(BUILD_DIR)/synth_files.txt: FORCE
	@mkdir -p $(BUILD_DIR)
	@echo "$(VERILOG_FILES)" | cmp -s - $@ || echo "$(VERILOG_FILES)" > $@

$(BUILD_DIR)/synth.v: $(VERILOG_FILES) $(BUILD_DIR)/synth_files.txt flow/common/settings.mk flow/$(LEVEL)/config.mk $(SYNTH_CANONICALIZE_TCL)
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
$(BUILD_DIR)/8_cts.odb: $(BUILD_DIR)/7_detail.odb flow/common/cts.tcl flow/common/clocked.tcl $(BUILD_DIR)/cts_settings.txt
$(BUILD_DIR)/9_grt.odb: $(BUILD_DIR)/8_cts.odb flow/common/grt.tcl $(BUILD_DIR)/grt_settings.txt
$(BUILD_DIR)/10_route.odb: $(BUILD_DIR)/9_grt.odb flow/common/route.tcl $(BUILD_DIR)/route_settings.txt

# Timing ECO by threshold swaps on the routed database, then its check
# against the routed one, one mode and corner a session
$(BUILD_DIR)/11_eco.odb: $(BUILD_DIR)/10_route.odb flow/common/eco.tcl
	mkdir -p $(LOGS)
	$(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(LOGS)/11_eco.log
	for check in apply extract func_ss shift_ss func_ff shift_ff; do \
	  ECO_CHECK=$$check $(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(LOGS)/11_eco_$$check.log || exit 1; \
	done

# buffers and sizing where swaps fall short, routed again
# Each routing round is a session of its own; a round that stops on
# DRT-1231 (a pin without an access point) gives its pins to the next,
# which routes their nets again as well (flow/common/fix.tcl).
$(BUILD_DIR)/12_fix.odb: $(BUILD_DIR)/11_eco.odb flow/common/fix.tcl flow/common/eco.tcl $(BUILD_DIR)/fix_settings.txt
	mkdir -p $(LOGS)
	rm -f $@ $(BUILD_DIR)/12_fix_routing.odb $(BUILD_DIR)/reports/12_fix_access.txt $(BUILD_DIR)/reports/12_fix.txt
	touch $(BUILD_DIR)/reports/12_fix_access.txt
	for round in $$(seq 1 $(FIX_ROUNDS)); do \
	  if FIX_ROUND=$$round $(OPENROAD) flow/common/fix.tcl 2>&1 | tee $(LOGS)/12_fix_$$round.log; then break; fi; \
	  pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(LOGS)/12_fix_$$round.log); \
	  if [ -z "$$pins" ]; then echo "fix: round $$round failed without DRT-1231"; exit 1; fi; \
	  echo "$$pins" >> $(BUILD_DIR)/reports/12_fix_access.txt; \
	done
	test -f $@

# slew and hold against the repaired database's own extraction, the
# changed nets routed again
$(BUILD_DIR)/13_rework.odb: $(BUILD_DIR)/12_fix.odb flow/common/rework.tcl flow/common/eco.tcl $(BUILD_DIR)/rework_settings.txt
	mkdir -p $(LOGS)
	rm -f $@ $(BUILD_DIR)/13_rework_*.odb $(BUILD_DIR)/reports/13_rework.txt $(BUILD_DIR)/12_fix.spef
	REWORK_ROUND=extract $(OPENROAD) flow/common/rework.tcl 2>&1 | tee $(LOGS)/13_rework_extract.log
	for round in $$(seq 1 $(REWORK_ROUNDS)); do \
	  REWORK_ROUND=$$round $(OPENROAD) flow/common/rework.tcl 2>&1 | tee $(LOGS)/13_rework_$$round.log || exit 1; \
	  if [ -f $@ ]; then break; fi; \
	done
	test -f $@

# Threshold swaps for the endpoints that the rework leaves, found on its own
# extraction and checked like the first ECO. A swap keeps every pin and
# obstruction, so no net is routed again.
$(BUILD_DIR)/14_swap.odb: $(BUILD_DIR)/13_rework.odb flow/common/eco.tcl
	mkdir -p $(LOGS)
	for role in repair apply extract func_ss shift_ss func_ff shift_ff; do \
	  ECO_SOURCE=13_rework ECO_STAGE=14_swap ECO_CHECK=$$role $(OPENROAD) flow/common/eco.tcl 2>&1 \
	    | tee $(LOGS)/14_swap_$$role.log || exit 1; \
	done

# extraction, fill and the hand-off netlist
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/14_swap.odb flow/common/final.tcl $(BUILD_DIR)/final_settings.txt
	mkdir -p $(LOGS)
	$(OPENROAD) flow/common/final.tcl 2>&1 | tee $(LOGS)/final.log

# GDS from the final DEF; the technology file finds the LEFs relative to
# the DEF's folder, or the stream loses its vias
KLAYOUT_DIR = $(BUILD_DIR)/klayout
CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	mkdir -p $(KLAYOUT_DIR)
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KLAYOUT_DIR)/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(KLAYOUT_DIR)/klayout.lyt \
	  --lef-files $(KLAYOUT_DIR)/tech.lef $(CELL_LEFS) $(ADDITIONAL_LEFS) $(PARTITION_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(CELL_GDS) $(PARTITION_GDS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/final.tmp.gds \
	  -rd tech_file=$(KLAYOUT_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	! grep 'Joining path' $(LOGS)/gds.log
	mv $(BUILD_DIR)/final.tmp.gds $@

# Placement settings may come from the command line (ci-place), so they are
# kept in a file that changes only with them and reruns the stage.
.PHONY: FORCE
# The later stages' settings (flow/common/closure.mk) are kept the same
# way, one file a stage, so that a change reruns only the stages it reaches.
define settings_file
$$(BUILD_DIR)/$(1)_settings.txt: FORCE
	@mkdir -p $$(BUILD_DIR)
	@echo "$(foreach name,$(2),$(name)=$$($(name)))" | cmp -s - $$@ \
	  || echo "$(foreach name,$(2),$(name)=$$($(name)))" > $$@
endef
$(eval $(call settings_file,cts,CTS_BUFFER CLOCK_PAD_BUFFER CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN LEAD_TOLERANCE))
$(eval $(call settings_file,grt,ROUTE_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN GRT_TIMING_REPAIR))
$(eval $(call settings_file,route,ROUTE_ITERATIONS))
$(eval $(call settings_file,fix,FIX_CLOCK_SLEW FIX_ROUTE FIX_SETUP_BUFFERING FIX_ROUNDS ROUTE_ITERATIONS))
$(eval $(call settings_file,rework,FIX_CLOCK_SLEW HOLD_MARGIN SETUP_MARGIN REWORK_ROUTE_PASSES REWORK_ROUNDS REWORK_ROUTE SLEW_LIMIT REWORK_SLEW_MARGIN))
$(eval $(call settings_file,final,FILL_CELLS))

$(BUILD_DIR)/place_settings.txt: FORCE
	@mkdir -p $(BUILD_DIR)
	@echo "GLOBAL_PLACEMENT_ARGS=$(GLOBAL_PLACEMENT_ARGS) PLACE_DENSITY=$(PLACE_DENSITY)" | cmp -s - $@ \
	  || echo "GLOBAL_PLACEMENT_ARGS=$(GLOBAL_PLACEMENT_ARGS) PLACE_DENSITY=$(PLACE_DENSITY)" > $@

$(BUILD_DIR)/%.odb:
	mkdir -p $(LOGS)
	$(OPENROAD) flow/common/$(word 2,$(subst _, ,$*)).tcl 2>&1 | tee $(LOGS)/$*.log

.PHONY: synth floorplan pdn scan place repair detail cts grt route eco fix rework swap final gds check abstract abstract-early
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_place.odb
repair: $(BUILD_DIR)/6_repair.odb
detail: $(BUILD_DIR)/7_detail.odb
cts: $(BUILD_DIR)/8_cts.odb
grt: $(BUILD_DIR)/9_grt.odb
route: $(BUILD_DIR)/10_route.odb
eco: $(BUILD_DIR)/11_eco.odb
fix: $(BUILD_DIR)/12_fix.odb
rework: $(BUILD_DIR)/13_rework.odb
swap: $(BUILD_DIR)/14_swap.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# constraints, macros and supplies of a placed database
check: $(BUILD_DIR)/5_place.odb flow/common/check.tcl
	$(OPENROAD) flow/common/check.tcl 2>&1 | tee $(LOGS)/check.log
	$(PYTHON_EXE) scripts/check_layout.py $(LEVEL) --def $(BUILD_DIR)/5_place.def

# timing views for the top level, one corner a session, from the routed
# and extracted database
ABSTRACT = $(BUILD_DIR)/abstract
abstract: $(ABSTRACT)/$(LEVEL).lef $(ABSTRACT)/$(LEVEL)_ss.lib $(ABSTRACT)/$(LEVEL)_tt.lib $(ABSTRACT)/$(LEVEL)_ff.lib

# Each view keeps the clock report of the database it was written from,
# whose flop mean the top level's clock stage takes as the partition's
# insertion.
$(ABSTRACT)/$(LEVEL).lef $(ABSTRACT)/$(LEVEL)_ss.lib: $(BUILD_DIR)/final.odb flow/common/abstract.tcl
	mkdir -p $(ABSTRACT)
	ABSTRACT_CORNER=ss $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(LOGS)/abstract_ss.log
	cp $(BUILD_DIR)/reports/final_clock.txt $(ABSTRACT)/clock.txt

$(ABSTRACT)/$(LEVEL)_%.lib: $(BUILD_DIR)/final.odb flow/common/abstract.tcl
	mkdir -p $(ABSTRACT)
	ABSTRACT_CORNER=$* $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(LOGS)/abstract_$*.log

# Early views from the clock-tree database and placement estimates, on
# which the top level is placed and routed while the partitions route.
EARLY = $(BUILD_DIR)/abstract_8_cts
abstract-early: $(EARLY)/$(LEVEL).lef $(EARLY)/$(LEVEL)_ss.lib $(EARLY)/$(LEVEL)_tt.lib $(EARLY)/$(LEVEL)_ff.lib

$(EARLY)/$(LEVEL).lef $(EARLY)/$(LEVEL)_ss.lib: $(BUILD_DIR)/8_cts.odb flow/common/abstract.tcl
	mkdir -p $(EARLY) $(LOGS)
	ABSTRACT_SOURCE=8_cts ABSTRACT_CORNER=ss $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(LOGS)/abstract_early_ss.log
	cp $(BUILD_DIR)/reports/8_cts_clock.txt $(EARLY)/clock.txt

$(EARLY)/$(LEVEL)_%.lib: $(BUILD_DIR)/8_cts.odb flow/common/abstract.tcl
	mkdir -p $(EARLY) $(LOGS)
	ABSTRACT_SOURCE=8_cts ABSTRACT_CORNER=$* $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(LOGS)/abstract_early_$*.log

# any script in the level's environment, for inspection
.PHONY: run
run:
	$(OPENROAD) $(SCRIPT)
