SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build/duc
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
OPENROAD := openroad -exit -no_init
YOSYS := yosys
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/duc_func.sdc constraints/duc_shift.sdc constraints/duc_common.sdc
FLOW_FILES := flow/setup.tcl

export BUILD_DIR := $(BUILD)

.PHONY: synth floorplan place cts route final check-floorplan FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(REPORTS)/3_place_func.summary.txt $(REPORTS)/3_place_shift.summary.txt
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb

$(BUILD) $(LOGS) $(REPORTS):
	mkdir -p $@

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changed. Its stamp holds
# the hash of those contents and is rewritten only when the hash differs, so
# make sees a newer stamp only then.
define stamp
$(BUILD)/$(1).inputs: $(2) FORCE | $(BUILD) $(LOGS) $(REPORTS)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl $(FLOW_FILES)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(FLOW_FILES)))
$(eval $(call stamp,place,$(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(SDC_FILES) $(FLOW_FILES)))
$(eval $(call stamp,place_report,$(BUILD)/3_place.odb flow/report.tcl flow/layout_image.py $(SDC_FILES) $(FLOW_FILES)))
$(eval $(call stamp,cts,$(BUILD)/3_place.odb flow/cts.tcl $(SDC_FILES) $(FLOW_FILES)))
$(eval $(call stamp,route,$(BUILD)/4_cts.odb flow/route.tcl $(SDC_FILES) $(FLOW_FILES)))

# STAGES
# Each stage logs its run time next to its log.
RUN = /usr/bin/time -f "%e s, %M kB" -o $(LOGS)/$(1).time

$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	RTL_FILES="$(RTL_FILES)" $(call RUN,1_synth) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | head -2

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(call RUN,2_floorplan) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@cat $(REPORTS)/floorplan.txt

$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	$(call RUN,3_place) $(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)

$(REPORTS)/3_place_%.summary.txt: $(BUILD)/place_report.inputs
	STAGE=3_place MODE=$* $(call RUN,3_place_$*_report) $(OPENROAD) flow/report.tcl > $(LOGS)/3_place_$*_report.log 2>&1 || (tail -20 $(LOGS)/3_place_$*_report.log; exit 1)
	@cat $@

$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs
	$(call RUN,4_cts) $(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)

$(BUILD)/5_route.odb: $(BUILD)/route.inputs
	$(call RUN,5_route) $(OPENROAD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)

$(BUILD)/6_final.odb: $(BUILD)/5_route.odb
	@echo "final: the routed database is not built yet" >&2
	@exit 1

# CHECKS
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
# The function checks need only the sources. The flow runs through placement,
# where signoff's early run holds the constraints to the limits and the
# floorplan check holds the layout to the plan.
CI_OUT := build/ci

.PHONY: ci ci-function ci-model ci-checks ci-layout

ci: ci-function ci-model ci-checks ci-layout

ci-function:
	signoff run signoff/duc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-model:
	python3 tests/model_selftest.py --pending signoff/pending --workdir $(CI_OUT)/model

ci-checks:
	bash scripts/check_latency.sh
	bash scripts/check_xprop.sh

ci-layout: place
	signoff run signoff/duc.toml --early $(BUILD)/3_place.odb --out $(CI_OUT)/early
	$(MAKE) check-floorplan
