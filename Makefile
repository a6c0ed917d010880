SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
MAKEFLAGS += --no-builtin-rules --no-print-directory

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 4
export FLOW_HOME PYTHON_EXE NUM_CORES

# unchanged sources keep the dates of their last build (see scripts/restamp.py)
RESTAMP := $(shell python3 scripts/restamp.py)

PARTITIONS = eq_lane eq_tracker
STAGES = synth floorplan pdn scan place repair detail cts grt route eco fix rework swap final gds check abstract abstract-early
LEVEL ?= eq_lane

.DEFAULT_GOAL := partitions

# partitions, one stage at a time: make eq_lane-place, eq_tracker-detail
define partition_rules
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$(MAKE) -f flow/common/stages.mk LEVEL=$(1) $(2)
endef
$(foreach level,$(PARTITIONS),$(foreach stage,$(STAGES) run,$(eval $(call partition_rules,$(level),$(stage)))))

.PHONY: partitions abstracts early
partitions: $(foreach level,$(PARTITIONS),$(level)-gds)
abstracts: $(foreach level,$(PARTITIONS),$(level)-abstract)

# sign-off's constraint and tap checks on each placed partition
early: $(foreach level,$(PARTITIONS),$(level)-place)
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml --early build/$$level/5_place.odb || exit 1; \
	done

# the project's own checks beside sign-off
STAGE ?= final
.PHONY: scan-shift four-state
scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py build/$(LEVEL)/$(STAGE).odb --jobs 2

four-state:
	python3 scripts/four_state.py

# flat timing of both levels and the clock report, from each level's final
# netlist and parasitics
.PHONY: flat-timing clock-report
flat-timing:
	$(PYTHON_EXE) scripts/flat_timing.py timing --jobs 2 --threads 2

# each in its own folder, since a session clears its mode and corner's reports
clock-report:
	$(PYTHON_EXE) scripts/flat_timing.py clocks --jobs 2 --threads 2 --out build/flat_clocks

# each partition's port budgets against the flat design, in every position,
# and the register stages of the broadcast and the merge on the final
# netlists
.PHONY: budgets stage-count
budgets:
	$(PYTHON_EXE) scripts/budgets.py --jobs 2 --threads 1

stage-count:
	python3 scripts/stage_count.py

# hold-buffer and SLVT shares and utilization per level and flat, and the
# flat IR drop per rail from each level's sign-off run
.PHONY: shares ir-sum
shares:
	python3 scripts/design_shares.py

ir-sum:
	python3 scripts/ir_sum.py build/signoff/birjand_eq build/signoff/eq_lane build/signoff/eq_tracker

# every level from its sources to GDS, sign-off at every level and the
# project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# continuous integration
.PHONY: ci ci-synth ci-place
ci:
	scripts/ci.sh

ci-synth: $(foreach level,$(PARTITIONS),$(level)-synth) top-synth

# Wire-length-driven global placement keeps this within about ten minutes;
# the checks judge constraints, memories, supplies and the floorplan, not slack.
ci-place:
	$(MAKE) -f flow/common/stages.mk LEVEL=$(LEVEL) GLOBAL_PLACEMENT_ARGS= check

# Hand-off views of every level from its final database and the partitions'
# routed abstracts, each read back by the tool that uses it, and a manifest,
# in build/handoff. It rebuilds nothing: run it after top-gds and abstracts.
.PHONY: handoff
handoff:
	$(PYTHON_EXE) scripts/handoff.py --threads $(NUM_CORES) $(HANDOFF_ARGS)

include flow/birjand_eq/rules.mk
