SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# LEVELS
# duc is the released design. A derivative has its own design JSON,
# settings file (flow/LEVEL.tcl, read after the common setup), signoff
# configuration and build folder: make LEVEL=duc_t6 ...
LEVEL ?= duc
LEVELS := duc duc_t6
DESIGN_JSON := $(if $(filter duc,$(LEVEL)),design.json,designs/$(LEVEL).json)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# ECO ROUNDS
# A level with an ECO round builds its released layout from the function of
# that release, described in designs/LEVEL_start.json, and patches the new
# function into it in a build folder of its own. Every reader of the final
# layout reads that folder. Only duc_t6's round adds spare cells.
ECO_LEVELS := duc duc_t6
SPARE_LEVELS := duc_t6
ROUND := $(filter $(LEVEL),$(ECO_LEVELS))
SPARES := $(filter $(LEVEL),$(SPARE_LEVELS))
START_JSON := $(if $(ROUND),designs/$(LEVEL)_start.json,$(DESIGN_JSON))

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
ECO := build/$(LEVEL)_eco
FINAL := $(if $(ROUND),$(ECO),$(BUILD))
FINAL_LOGS := $(FINAL)/logs
OPENROAD := openroad -exit -no_init
YOSYS := yosys
json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_FILES := $(call json_files,$(START_JSON))
ECO_RTL_FILES := $(call json_files,$(DESIGN_JSON))
SDC_FILES := constraints/duc_func.sdc constraints/duc_shift.sdc constraints/duc_common.sdc
FLOW_FILES := flow/setup.tcl $(wildcard flow/$(LEVEL).tcl)
REPAIR_FILES := $(FLOW_FILES) flow/timing.tcl

# The GDS takes the kit's layer map, LEFs and cell layouts in place.
PLATFORM := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

export BUILD_DIR := $(BUILD)
export LEVEL

.PHONY: synth floorplan place cts route eco final gds views image signoff check-floorplan FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.checked $(REPORTS)/3_place_func.summary.txt $(REPORTS)/3_place_shift.summary.txt
cts: $(BUILD)/4_cts.odb $(REPORTS)/4_cts.clocks.txt $(REPORTS)/4_cts.ports.txt
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD) $(LOGS) $(REPORTS) $(ECO)/logs $(ECO)/reports:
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
$(eval $(call stamp,check_place,$(BUILD)/3_place.odb flow/check_place.tcl $(SDC_FILES) $(FLOW_FILES)))
$(eval $(call stamp,cts,$(BUILD)/3_place.odb flow/cts.tcl flow/cts_shift.tcl flow/scan.tcl $(SDC_FILES) $(REPAIR_FILES)))
$(eval $(call stamp,grt,$(BUILD)/4_cts.odb flow/global_route.tcl $(SDC_FILES) $(REPAIR_FILES)))
$(eval $(call stamp,route,$(BUILD)/5_1_grt.odb flow/route.tcl $(SDC_FILES) $(REPAIR_FILES)))
$(eval $(call stamp,route_extract,$(BUILD)/5_route.odb flow/extract.tcl $(FLOW_FILES)))
$(eval $(call stamp,eco,$(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/eco.tcl $(SDC_FILES) $(REPAIR_FILES)))
$(eval $(call stamp,final,$(BUILD)/5_2_eco.odb flow/final.tcl $(SDC_FILES) $(REPAIR_FILES)))
$(eval $(call stamp,gds,$(BUILD)/6_final.odb $(BUILD)/6_final.def flow/gds.py))

# STAGES
# Each stage logs its run time next to its log.
RUN = /usr/bin/time -f "%e s, %M kB" -o $(LOGS)/$(1).time
FINAL_RUN = /usr/bin/time -f "%e s, %M kB" -o $(FINAL_LOGS)/$(1).time

$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	RTL_FILES="$(RTL_FILES)" $(call RUN,1_synth) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | head -2

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(call RUN,2_floorplan) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@cat $(REPORTS)/floorplan.txt

$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	$(call RUN,3_place) $(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)

# The placed database must have every endpoint constrained, every SDC name
# matched, legal macros and connected supplies, or it is removed and the
# stage fails. The clock tree starts only on a checked placement.
$(BUILD)/3_place.checked: $(BUILD)/check_place.inputs
	MODE=func $(OPENROAD) flow/check_place.tcl > $(LOGS)/3_place_check_func.log 2>&1 & func_pid=$$!; \
	MODE=shift $(OPENROAD) flow/check_place.tcl > $(LOGS)/3_place_check_shift.log 2>&1 & shift_pid=$$!; \
	failed=""; \
	wait $$func_pid || failed="$$failed func"; \
	wait $$shift_pid || failed="$$failed shift"; \
	for mode in $$failed; do \
	  grep -E "^FAIL" $(LOGS)/3_place_check_$$mode.log || tail -20 $(LOGS)/3_place_check_$$mode.log; \
	done; \
	tail -q -n 1 $(LOGS)/3_place_check_func.log $(LOGS)/3_place_check_shift.log; \
	if [ -n "$$failed" ]; then rm -f $(BUILD)/3_place.odb; exit 1; fi
	touch $@

$(REPORTS)/3_place_%.summary.txt: $(BUILD)/place_report.inputs
	STAGE=3_place MODE=$* $(call RUN,3_place_$*_report) $(OPENROAD) flow/report.tcl > $(LOGS)/3_place_$*_report.log 2>&1 || (tail -20 $(LOGS)/3_place_$*_report.log; exit 1)
	@cat $@

$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs | $(BUILD)/3_place.checked
	$(call RUN,4_cts) $(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)
	$(call RUN,4_cts_shift) $(OPENROAD) flow/cts_shift.tcl > $(LOGS)/4_cts_shift.log 2>&1 || (tail -20 $(LOGS)/4_cts_shift.log; rm -f $@; exit 1)
	@grep "^cts:" $(LOGS)/4_cts_shift.log
	@cat $(REPORTS)/4_cts.summary.txt

# The clock targets are judged by the signoff target. Here a miss only shows
# in the report.
$(REPORTS)/4_cts.clocks.txt: $(BUILD)/4_cts.odb scripts/clock_report.tcl
	DB=$< REPORT=$@ $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/4_cts_clocks.log 2>&1 || echo "cts: clock targets missed"
	@test -s $@
	@cat $@

$(REPORTS)/4_cts.ports.txt: $(BUILD)/4_cts.odb flow/port_registers.tcl
	DB=$< REPORT=$@ $(OPENROAD) flow/port_registers.tcl > $(LOGS)/4_cts_ports.log 2>&1 || (tail -20 $(LOGS)/4_cts_ports.log; exit 1)
	@cat $@

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.inputs
	$(call RUN,5_1_grt) $(OPENROAD) flow/global_route.tcl > $(LOGS)/5_1_grt.log 2>&1 || (tail -20 $(LOGS)/5_1_grt.log; exit 1)
	@cat $(REPORTS)/5_1_grt.summary.txt

$(BUILD)/5_route.odb: $(BUILD)/route.inputs
	$(call RUN,5_route) $(OPENROAD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)
	@grep "violations left" $(LOGS)/5_route.log

$(BUILD)/5_route.spef: $(BUILD)/route_extract.inputs
	DB=$(BUILD)/5_route.odb SPEF=$@ $(call RUN,5_route_extract) $(OPENROAD) flow/extract.tcl > $(LOGS)/5_route_extract.log 2>&1 || (tail -20 $(LOGS)/5_route_extract.log; exit 1)

$(BUILD)/5_2_eco.odb: $(BUILD)/eco.inputs
	$(call RUN,5_2_eco) $(OPENROAD) flow/eco.tcl > $(LOGS)/5_2_eco.log 2>&1 || (tail -20 $(LOGS)/5_2_eco.log; exit 1)

$(BUILD)/6_final.odb $(BUILD)/6_final.def: $(BUILD)/final.inputs
	$(call RUN,6_final) $(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
	@cat $(REPORTS)/6_final.summary.txt

$(BUILD)/6_final.gds: $(BUILD)/gds.inputs
	$(call RUN,6_gds) python3 flow/gds.py $(BUILD)/6_final.def $@ $(LEVEL) $(KLAYOUT_TECH) $(GDS_LEFS) -- $(CELL_GDS) > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)

# ECO ROUND
# The round synthesizes the new function, compares that synthesis with the
# release's, patches the changed cones into a copy of the released database
# with hold repair (and spare cells where the level has them), routes what changed, and then runs the
# final and GDS stages of the flow in its own folder. Its start is a copy of
# the released database, so a second make never patches a patched block.
ifneq ($(ROUND),)
.PHONY: round

round: $(ECO)/6_final.gds

define eco_stamp
$(ECO)/$(1).inputs: $(2) FORCE | $(ECO)/logs $(ECO)/reports
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO_RUN = /usr/bin/time -f "%e s, %M kB" -o $(ECO)/logs/$(1).time

$(eval $(call eco_stamp,synth,$(ECO_RTL_FILES) flow/synth.tcl $(FLOW_FILES)))
$(eval $(call eco_stamp,start,$(BUILD)/6_final.odb))
$(eval $(call eco_stamp,compare,$(BUILD)/1_synth.v $(ECO)/1_synth.v $(RTL_FILES) $(ECO_RTL_FILES) $(BUILD)/6_final.v flow/eco_compare.sh flow/eco_generic.tcl flow/eco_equiv.tcl flow/eco_compare.py flow/eco_cone.py $(FLOW_FILES)))
$(eval $(call eco_stamp,patch,$(ECO)/start.odb $(ECO)/eco_patch.json $(BUILD)/6_final_SS.spef $(BUILD)/6_final_FF.spef flow/eco_patch.tcl flow/eco_patch_lines.py flow/eco_wires.tcl $(SDC_FILES) $(REPAIR_FILES)))
$(eval $(call eco_stamp,final,$(ECO)/5_2_eco.odb flow/final.tcl $(SDC_FILES) $(REPAIR_FILES)))
$(eval $(call eco_stamp,gds,$(ECO)/6_final.odb $(ECO)/6_final.def flow/gds.py))

$(ECO)/1_synth.v: $(ECO)/synth.inputs
	BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL_FILES)" $(call ECO_RUN,1_synth) $(YOSYS) -c flow/synth.tcl > $(ECO)/logs/1_synth.log 2>&1 || (tail -20 $(ECO)/logs/1_synth.log; exit 1)
	@grep -E "cells$$|Chip area" $(ECO)/reports/synth_stat.txt | head -2

# The [frozen] start of signoff
$(ECO)/start.odb: $(ECO)/start.inputs
	cp $(BUILD)/6_final.odb $@

$(ECO)/eco_patch.json $(ECO)/reports/eco_compare.txt &: $(ECO)/compare.inputs
	$(call ECO_RUN,7_0_compare) bash flow/eco_compare.sh $(BUILD) $(ECO) "$(RTL_FILES)" "$(ECO_RTL_FILES)" > $(ECO)/logs/7_0_compare.log 2>&1 || (tail -20 $(ECO)/logs/7_0_compare.log; exit 1)
	@cat $(ECO)/reports/eco_compare.txt | head -20

# The patch stage also writes 7_1_patch.odb, placed and globally routed,
# ahead of its detailed route.
$(ECO)/5_2_eco.odb: $(ECO)/patch.inputs
	BUILD_DIR=$(ECO) START_DIR=$(BUILD) $(call ECO_RUN,7_1_patch) $(OPENROAD) flow/eco_patch.tcl > $(ECO)/logs/7_1_patch.log 2>&1 || (tail -20 $(ECO)/logs/7_1_patch.log; exit 1)
	@cat $(ECO)/reports/7_1_patch.record.txt
	@grep "violations left" $(ECO)/logs/7_1_patch.log

$(ECO)/6_final.odb $(ECO)/6_final.def: $(ECO)/final.inputs
	BUILD_DIR=$(ECO) $(call ECO_RUN,6_final) $(OPENROAD) flow/final.tcl > $(ECO)/logs/6_final.log 2>&1 || (tail -20 $(ECO)/logs/6_final.log; exit 1)
	@cat $(ECO)/reports/6_final.summary.txt

$(ECO)/6_final.gds: $(ECO)/gds.inputs
	$(call ECO_RUN,6_gds) python3 flow/gds.py $(ECO)/6_final.def $@ $(LEVEL) $(KLAYOUT_TECH) $(GDS_LEFS) -- $(CELL_GDS) > $(ECO)/logs/6_gds.log 2>&1 || (tail -20 $(ECO)/logs/6_gds.log; exit 1)
endif

# HAND-OFF
# Every view that the chip top takes, built from the final database and the
# files that the final stage writes next to it. Those files and the place
# stage's chain order have no rule of their own, so they are taken as made
# with the database.
HANDOFF := $(FINAL)/handoff
FINAL_SPEFS := $(FINAL)/6_final_SS.spef $(FINAL)/6_final_FF.spef
MODES := func shift
CORNERS := SS FF
MODELS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(LEVEL)_$(mode)_$(corner).lib))
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(LEVEL).gds $(LEVEL).v $(LEVEL)_SS.spef $(LEVEL)_FF.spef \
  $(LEVEL)_func.sdc $(LEVEL)_shift.sdc clock_arrival.tsv $(LEVEL).lef $(MODELS) \
  scan_chains.txt gray_report.txt $(if $(SPARES),spare_cells.tsv))
CHECK_VIEWS := $(FINAL)/check_views

.PHONY: handoff update-views check-views

handoff: $(HANDOFF)/contents.txt

$(FINAL)/6_final.v $(FINAL_SPEFS): $(FINAL)/6_final.odb ;

$(BUILD)/6_final.v $(BUILD)/6_final_SS.spef $(BUILD)/6_final_FF.spef $(REPORTS)/4_cts.scan_chains.tsv: $(BUILD)/6_final.odb ;

$(HANDOFF):
	mkdir -p $@

$(HANDOFF)/contents.txt: $(HANDOFF_FILES) flow/handoff_contents.sh
	bash flow/handoff_contents.sh $(HANDOFF) > $@

$(HANDOFF)/$(LEVEL).gds: $(FINAL)/6_final.gds | $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(LEVEL).v: $(FINAL)/6_final.v | $(HANDOFF)
	! grep -q -E "(FILLER|TAPCELL)[A-Za-z0-9_]*_ASAP7" $<
	cp $< $@

$(HANDOFF)/$(LEVEL)_%.spef: $(FINAL)/6_final_%.spef | $(HANDOFF)
	cp $< $@

# Constraints with every port budget on a named reference pin
HANDOFF_SDC_INPUTS := $(FINAL)/6_final.odb $(FINAL_SPEFS) flow/handoff_sdc.tcl $(SDC_FILES) $(FLOW_FILES)

$(HANDOFF)/$(LEVEL)_func.sdc $(HANDOFF)/clock_arrival.tsv &: $(HANDOFF_SDC_INPUTS) | $(HANDOFF) $(FINAL_LOGS)
	BUILD_DIR=$(FINAL) MODE=func OUTPUT=$(HANDOFF)/$(LEVEL)_func.sdc ARRIVALS=$(HANDOFF)/clock_arrival.tsv $(call FINAL_RUN,6_handoff_func) $(OPENROAD) flow/handoff_sdc.tcl > $(FINAL_LOGS)/6_handoff_func.log 2>&1 || (tail -20 $(FINAL_LOGS)/6_handoff_func.log; exit 1)

$(HANDOFF)/$(LEVEL)_shift.sdc: $(HANDOFF_SDC_INPUTS) | $(HANDOFF) $(FINAL_LOGS)
	BUILD_DIR=$(FINAL) MODE=shift OUTPUT=$@ $(call FINAL_RUN,6_handoff_shift) $(OPENROAD) flow/handoff_sdc.tcl > $(FINAL_LOGS)/6_handoff_shift.log 2>&1 || (tail -20 $(FINAL_LOGS)/6_handoff_shift.log; exit 1)

# Abstract, and one timing model a mode and corner, each in a session of its own
views: $(HANDOFF)/$(LEVEL).lef $(addprefix $(HANDOFF)/,$(MODELS))

$(HANDOFF)/$(LEVEL).lef: $(FINAL)/6_final.odb flow/views.tcl flow/abstract_obstructions.py $(FLOW_FILES) | $(HANDOFF) $(FINAL_LOGS)
	BUILD_DIR=$(FINAL) VIEW=lef HANDOFF_DIR=$(HANDOFF) $(call FINAL_RUN,6_views_lef) $(OPENROAD) flow/views.tcl > $(FINAL_LOGS)/6_views_lef.log 2>&1 || (tail -20 $(FINAL_LOGS)/6_views_lef.log; exit 1)

define timing_model
$(HANDOFF)/$(LEVEL)_$(1)_$(2).lib: $(FINAL)/6_final.odb $(FINAL)/6_final_$(2).spef $(HANDOFF)/$(LEVEL)_$(1).sdc flow/views.tcl flow/liberty_order.py $(FLOW_FILES) | $(FINAL_LOGS)
	BUILD_DIR=$(FINAL) VIEW=$(2) MODE=$(1) HANDOFF_DIR=$(HANDOFF) $$(call FINAL_RUN,6_views_$(1)_$(2)) $(OPENROAD) flow/views.tcl > $(FINAL_LOGS)/6_views_$(1)_$(2).log 2>&1 || (tail -20 $(FINAL_LOGS)/6_views_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# The rebuilt check of signoff holds the copies under views/ equal to the
# built ones, so they are renewed only here, by hand, and then committed.
update-views: views
	mkdir -p views
	cp $(HANDOFF)/$(LEVEL).lef $(addprefix $(HANDOFF)/,$(MODELS)) views/

$(HANDOFF)/scan_chains.txt: $(FINAL)/6_final.odb $(REPORTS)/4_cts.scan_chains.tsv flow/scan_table.tcl $(FLOW_FILES) | $(HANDOFF) $(FINAL_LOGS)
	BUILD_DIR=$(FINAL) CHAINS=$(REPORTS)/4_cts.scan_chains.tsv OUTPUT=$@ $(OPENROAD) flow/scan_table.tcl > $(FINAL_LOGS)/6_scan_table.log 2>&1 || (tail -20 $(FINAL_LOGS)/6_scan_table.log; exit 1)

$(HANDOFF)/spare_cells.tsv: $(FINAL)/6_final.odb flow/spare_table.tcl $(FLOW_FILES) | $(HANDOFF) $(FINAL_LOGS)
	BUILD_DIR=$(FINAL) OUTPUT=$@ $(OPENROAD) flow/spare_table.tcl > $(FINAL_LOGS)/6_spare_table.log 2>&1 || (tail -20 $(FINAL_LOGS)/6_spare_table.log; exit 1)

# A bus over its limits still gets its report, which says FAIL. The signoff
# target judges it.
$(HANDOFF)/gray_report.txt: $(FINAL)/6_final.odb $(FINAL_SPEFS) scripts/gray_report.tcl scripts/clock_tree.tcl $(SDC_FILES) $(FLOW_FILES) | $(HANDOFF) $(FINAL_LOGS)
	DB=$(FINAL)/6_final.odb SPEF_SS=$(FINAL)/6_final_SS.spef SPEF_FF=$(FINAL)/6_final_FF.spef REPORT=$@ $(OPENROAD) scripts/gray_report.tcl > $(FINAL_LOGS)/6_gray_report.log 2>&1 || grep -q "^gray_report: FAIL" $@ || (tail -20 $(FINAL_LOGS)/6_gray_report.log; exit 1)

# The views read as the chip top reads them, one timing model at a time,
# in both modes at both corners
check-views:
	mkdir -p $(CHECK_VIEWS)
	status=0; \
	for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    log=$(CHECK_VIEWS)/$${mode}_$$corner.log; \
	    HANDOFF_DIR=$(HANDOFF) MODE=$$mode CORNER=$$corner WORK_DIR=$(CHECK_VIEWS) $(OPENROAD) scripts/check_views.tcl > $$log 2>&1 || { grep -E "^FAIL|Error" $$log; status=1; }; \
	    tail -1 $$log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "check_views: FAIL"; else echo "check_views: PASS"; fi; \
	exit $$status

# PICTURE
# The routed block with its cells coloured by unit, the SRAM macros and the
# pins. The copy in doc/ is the one that the README shows.
LAYOUT_IMAGE := doc/$(if $(filter duc,$(LEVEL)),layout.png,layout_$(LEVEL).png)

image: $(LAYOUT_IMAGE)

$(FINAL)/6_final.png: $(FINAL)/6_final.def flow/unit_picture.py
	python3 flow/unit_picture.py $< $@ $(GDS_LEFS)

$(LAYOUT_IMAGE): $(FINAL)/6_final.png
	cp $< $@

# OWN CHECKS
# Each check reads what is already built and builds nothing, so that it also
# runs on a copy of the project whose file dates differ. Reports go to
# OWN_REPORTS, and each check prints its verdict as its last line. Each level
# has folders of its own, because signoff empties its output folder.
SIGNOFF_OUT := build/signoff-full/$(LEVEL)
OWN_REPORTS := build/signoff-own/$(LEVEL)
FINAL_VIEWS := DB=$(FINAL)/6_final.odb SPEF_SS=$(FINAL)/6_final_SS.spef SPEF_FF=$(FINAL)/6_final_FF.spef
OWN_CHECKS := check-clocks check-gray check-vt check-scan check-latency check-xprop check-floorplan check-views check-model

.PHONY: $(OWN_CHECKS)

$(OWN_REPORTS):
	mkdir -p $@

check-clocks: | $(OWN_REPORTS)
	$(FINAL_VIEWS) REPORT=$(OWN_REPORTS)/clock_report.txt $(OPENROAD) scripts/clock_report.tcl

check-gray: | $(OWN_REPORTS)
	$(FINAL_VIEWS) REPORT=$(OWN_REPORTS)/gray_report.txt $(OPENROAD) scripts/gray_report.tcl

check-vt:
	DB=$(FINAL)/6_final.odb $(OPENROAD) scripts/check_vt.tcl

check-scan:
	bash scripts/scan_shift.sh $(FINAL)/6_final.odb $(REPORTS)/4_cts.scan_chains.tsv

check-latency:
	bash scripts/check_latency.sh

check-xprop:
	bash scripts/check_xprop.sh

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

check-model:
	python3 tests/model_selftest.py --level $(LEVEL) --pending signoff/pending --workdir build/checks/model-$(LEVEL)

# SIGNOFF
# Every check runs, and the target fails at the end if any of them failed.
# Each miss stands in signoff/pending until it is closed.
# make signoff SIGNOFF_ARGS=--record writes runs/signoff.csv from this run.
SIGNOFF_ARGS ?=

# signoff refuses an output folder that holds files of others, so the own
# checks write theirs next to it.
signoff: $(FINAL)/6_final.gds views handoff
	rm -rf $(OWN_REPORTS)
	mkdir -p $(OWN_REPORTS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(OWN_REPORTS)/$$check.log 2>&1 || { echo "$$check: FAIL"; status=1; }; \
	done; \
	DB=$(FINAL)/6_final.odb $(OPENROAD) scripts/hold_buffers.tcl > $(OWN_REPORTS)/hold_buffers.log 2>&1 || { echo "hold_buffers: FAIL"; status=1; }; \
	for log in $(OWN_REPORTS)/*.log; do tail -1 $$log; done; \
	exit $$status

# CONTINUOUS INTEGRATION
# make ci runs every level side by side. Each part of a level runs in a make
# of that level, logs to build/ci/LEVEL and prints the end of its log, or all
# of it when it fails.
CI_OUT := build/ci/$(LEVEL)
CI_TAIL := 12

# CORES
# Of the 15 cores, the two syntheses take one each and the function checks
# of duc ten. A place stage declares 8 threads but ran on 1.4 cores on
# average, so the function checks of duc_t6 get six beside the two
# placements, and the model self-tests and the latency and X checks run
# there too. Once a level is placed, its early run takes one core for each
# of its six mode and corner sessions, its floorplan check one, and its two
# check_place runs one each. The check_place runs of duc_t6 wait for those
# of duc, to keep both early runs within the 15 cores.
CI_JOBS := 14
CI_FUNCTION_CORES_duc := 10
CI_FUNCTION_CORES_duc_t6 := 6
CI_EARLY_CORES := 6

CI_FUNCTION := signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES_$(LEVEL)) --out $(CI_OUT)/function
CI_MODEL := python3 tests/model_selftest.py --level $(LEVEL) --pending signoff/pending --workdir $(CI_OUT)/model
CI_CHECKS := bash scripts/check_latency.sh && bash scripts/check_xprop.sh
CI_EARLY := signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb -j $(CI_EARLY_CORES) --out $(CI_OUT)/early
CI_FLOORPLAN := $(OPENROAD) scripts/check_floorplan.tcl

define ci_part
	( $(2) ) > $(CI_OUT)/$(1).log 2>&1 || { cat $(CI_OUT)/$(1).log; echo "ci: $(LEVEL) $(1) failed, log in $(CI_OUT)/$(1).log"; exit 1; }
	@tail -n $(CI_TAIL) $(CI_OUT)/$(1).log
endef

CI_PARTS := place check-place early floorplan function model checks

.PHONY: ci ci-levels $(addprefix ci-,$(CI_PARTS)) $(foreach level,$(LEVELS),$(addprefix ci-$(level)-,$(CI_PARTS)))

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-levels

ci-levels: $(foreach level,$(LEVELS),$(addprefix ci-$(level)-,$(CI_PARTS)))

# One target a level and part, which runs the part in a make of the level
define ci_level_part
ci-$(1)-$(2):
	$$(MAKE) --no-print-directory LEVEL=$(1) ci-$(2)
endef
$(foreach level,$(LEVELS),$(foreach part,$(CI_PARTS),$(eval $(call ci_level_part,$(level),$(part)))))

# SCHEDULE
# The checks of a placed database wait for the placement of their level, and
# the parts that run beside the placements for the function checks of duc.
$(foreach level,$(LEVELS),$(eval ci-$(level)-check-place ci-$(level)-early ci-$(level)-floorplan: ci-$(level)-place))
ci-duc_t6-function ci-duc-model ci-duc_t6-model ci-duc-checks ci-duc_t6-checks: ci-duc-function
ci-duc_t6-check-place: ci-duc-check-place

# PARTS OF ONE LEVEL
$(CI_OUT):
	mkdir -p $@

ci-place: $(BUILD)/3_place.odb

ci-check-place: $(BUILD)/3_place.checked

ci-function: | $(CI_OUT)
	$(call ci_part,function,$(CI_FUNCTION))

ci-model: | $(CI_OUT)
	$(call ci_part,model,$(CI_MODEL))

ci-checks: | $(CI_OUT)
	$(call ci_part,checks,$(CI_CHECKS))

# The early run and the floorplan check read the placed database without
# naming it as a prerequisite. A make that did would hash the stage stamps
# again while the check_place make of the same level hashes them, and both
# write the same files. A failing check_place removes the database, so the
# early run and the floorplan check may fail with it.
ci-early: | $(CI_OUT)
	$(call ci_part,early,$(CI_EARLY))

ci-floorplan: | $(CI_OUT)
	$(call ci_part,floorplan,$(CI_FLOORPLAN))
