SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN ?= oregano_dfr
BUILD_DIR ?= build/$(DESIGN)
LOGS := $(BUILD_DIR)/logs
OPENROAD := openroad -no_init -exit
GPL_TIMING ?= on
ALLOW_GRT_OVERFLOW ?= 0
export DESIGN BUILD_DIR GPL_TIMING ALLOW_GRT_OVERFLOW

RTL := $(wildcard rtl/*.sv)
SETUP := flow/$(DESIGN)/setup.tcl
KIT := build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
KIT_FILL := build/kit/fill.json
SDC := constraints/func.sdc constraints/shift.sdc
CHECK_DB ?= $(BUILD_DIR)/3_place.odb
EARLY_DB ?= $(BUILD_DIR)/3_place.odb

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan gplace place cts grt route eco finish congestion early check-floorplan floorplan-fault ci-flow \
	clean ci ci-function model-check picture scan-shift clock-report rules-report rules-fault power-sources handoff \
	handoff-check handoff-fault signoff sram-pins edge-markers fill-trial FORCE

all: finish

kit: $(KIT)
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
gplace: $(BUILD_DIR)/3_1_gplace.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_2_eco.odb
finish: $(BUILD_DIR)/6_final.gds

# run-time copies of the sram views
$(KIT): flow/lib/kit.tcl $(SETUP)
	tclsh flow/lib/kit.tcl

$(KIT_FILL): $(KIT)
	@test -f $@

# A stage runs again when the content of its inputs changes, not their dates: it depends on
# a stamp that is rewritten only when the hash of those inputs differs.
STAMPS := $(BUILD_DIR)/stamps

define content_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_VARS)"; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(STAMPS)/synth: $(RTL) flow/lib/synth.tcl flow/lib/abc.script $(SETUP) $(KIT) FORCE
	$(content_stamp)

$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/sram_edges.tcl \
		flow/lib/rules.tcl flow/lib/pdn.tcl flow/$(DESIGN)/floorplan.tcl $(SETUP) $(SDC) FORCE
	$(content_stamp)

$(STAMPS)/gplace: private STAMP_VARS = GPL_TIMING=$(GPL_TIMING)
$(STAMPS)/gplace: $(BUILD_DIR)/2_floorplan.odb flow/lib/gplace.tcl FORCE
	$(content_stamp)

$(STAMPS)/place: $(BUILD_DIR)/3_1_gplace.odb flow/lib/place.tcl flow/lib/sram_inputs.tcl FORCE
	$(content_stamp)

$(STAMPS)/cts: $(BUILD_DIR)/3_place.odb flow/lib/cts.tcl flow/lib/groute.tcl flow/$(DESIGN)/clock.tcl FORCE
	$(content_stamp)

$(STAMPS)/grt: private STAMP_VARS = ROUTE_STEP=global ALLOW_GRT_OVERFLOW=$(ALLOW_GRT_OVERFLOW)
$(STAMPS)/grt: $(BUILD_DIR)/4_cts.odb flow/lib/route.tcl flow/lib/groute.tcl FORCE
	$(content_stamp)

$(STAMPS)/route: private STAMP_VARS = ROUTE_STEP=detailed
TRUNK_FILES := flow/lib/net_shapes.tcl flow/lib/trunk_nets.tcl flow/lib/trunk_route.tcl flow/lib/trunk_session.tcl flow/lib/trunk_passes.tcl
$(STAMPS)/route: $(BUILD_DIR)/5_1_grt.odb flow/lib/route.tcl $(TRUNK_FILES) FORCE
	$(content_stamp)

$(STAMPS)/eco: $(BUILD_DIR)/5_route.odb flow/$(DESIGN)/eco.tcl flow/lib/eco_round.tcl \
  flow/lib/net_shapes.tcl flow/lib/trunk_nets.tcl flow/lib/trunk_route.tcl flow/lib/trunk_session.tcl \
  flow/lib/trunk_passes.tcl flow/lib/eco_trunks.tcl flow/lib/eco_trunk_pass.tcl FORCE
	$(content_stamp)

$(STAMPS)/finish: $(BUILD_DIR)/5_2_eco.odb flow/lib/finish.tcl flow/lib/gds_fill.py $(KIT_FILL) FORCE
	$(content_stamp)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	mkdir -p $(LOGS)
	yosys -c flow/lib/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	grep -E "cells$$|Chip area" $(BUILD_DIR)/reports/synth_stat.txt

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/lib/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(BUILD_DIR)/3_1_gplace.odb: $(STAMPS)/gplace
	$(OPENROAD) flow/lib/gplace.tcl > $(LOGS)/3_1_gplace.log 2>&1 || (tail -20 $(LOGS)/3_1_gplace.log; exit 1)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/lib/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/lib/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt
	ROUTE_STEP=global $(OPENROAD) flow/lib/route.tcl > $(LOGS)/5_1_grt.log 2>&1 || (tail -20 $(LOGS)/5_1_grt.log; exit 1)
	grep -A9 "Final congestion report" $(LOGS)/5_1_grt.log | tail -10
	ROUTE_STEP=repair $(OPENROAD) flow/lib/route.tcl > $(LOGS)/5_1_grt_repair.log 2>&1 || (tail -20 $(LOGS)/5_1_grt_repair.log; exit 1)

# The trunk nets' passes (flow/lib/trunk_passes.tcl) ahead of the detailed route, the detailed route, and
# the antenna check on its result. The check step reads 5_route_trunks.odb, which is the detailed route as
# it stands: the cleaning passes on the routed block are not run (flow/lib/trunk_route.tcl gives the
# reason).
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	tclsh flow/lib/trunk_passes.tcl route $(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/5_1_grt_trunks.odb 5_1_grt \
	  > $(LOGS)/5_1_grt_trunks.log 2>&1 || (tail -20 $(LOGS)/5_1_grt_trunks.log; exit 1)
	ROUTE_STEP=detailed $(OPENROAD) flow/lib/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)
	cp $(BUILD_DIR)/5_route_detailed.odb $(BUILD_DIR)/5_route_trunks.odb
	ROUTE_STEP=check $(OPENROAD) flow/lib/route.tcl > $(LOGS)/5_route_check.log 2>&1 || (tail -20 $(LOGS)/5_route_check.log; exit 1)

$(BUILD_DIR)/5_2_eco.odb: $(STAMPS)/eco
	$(OPENROAD) flow/$(DESIGN)/eco.tcl > $(LOGS)/5_2_eco.log 2>&1 || (tail -20 $(LOGS)/5_2_eco.log; exit 1)

$(BUILD_DIR)/6_final.gds: $(STAMPS)/finish
	$(OPENROAD) flow/lib/finish.tcl > $(LOGS)/6_finish.log 2>&1 || (tail -20 $(LOGS)/6_finish.log; exit 1)

# the project's own clock and manufacturability reports; each fails on a missed target
CLOCK_DB ?= $(BUILD_DIR)/6_final.odb
RULES_DB ?= $(BUILD_DIR)/6_final.odb

clock-report:
	CLOCK_DB=$(CLOCK_DB) $(OPENROAD) flow/lib/clock_report.tcl > $(LOGS)/clock_report.log 2>&1 || (tail -20 $(LOGS)/clock_report.log; exit 1)
	cat $(BUILD_DIR)/reports/clock_$(basename $(notdir $(CLOCK_DB))).txt

rules-report:
	RULES_DB=$(RULES_DB) $(OPENROAD) flow/lib/rules_report.tcl > $(LOGS)/rules_report.log 2>&1 || (tail -20 $(LOGS)/rules_report.log; exit 1)
	cat $(BUILD_DIR)/reports/rules_$(basename $(notdir $(RULES_DB))).txt

# Hand-off views of the finished block, every one from the same database: netlists, SDC of each mode, SPEF and
# a timing model at each corner, abstract, reserved-track blockages, pin order, GDS and the rules report. The
# folder is emptied first so that no view of an earlier run is left in it. The rules report is a view here, and
# its verdict is the rules-report check's.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_VIEWS := $(DESIGN).v $(DESIGN)_physical.v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_model.sdc \
	$(DESIGN).lef $(DESIGN)_reserved_tracks.def $(DESIGN)_pins.txt $(DESIGN).gds $(DESIGN)_rules.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef $(DESIGN)_$(corner).lib)

handoff: $(BUILD_DIR)/6_final.gds flow/lib/handoff.tcl flow/lib/net_shapes.tcl flow/lib/handoff_corners.tcl flow/lib/handoff_sdc.tcl flow/lib/handoff_timing.tcl
	rm -rf $(HANDOFF_DIR) $(BUILD_DIR)/reports/rules_6_final.txt
	mkdir -p $(HANDOFF_DIR)
	$(OPENROAD) flow/lib/handoff.tcl > $(LOGS)/handoff.log 2>&1 || (tail -20 $(LOGS)/handoff.log; exit 1)
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) flow/lib/handoff_sdc.tcl > $(LOGS)/handoff_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/handoff_$$mode.log; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner $(OPENROAD) flow/lib/handoff_timing.tcl > $(LOGS)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	$(MAKE) rules-report RULES_DB=$(BUILD_DIR)/6_final.odb > $(LOGS)/handoff_rules.log 2>&1 || true
	grep -Eq "^(PASS|FAIL)" $(BUILD_DIR)/reports/rules_6_final.txt \
	  || { tail -20 $(LOGS)/handoff_rules.log; echo "HANDOFF FAIL: the rules report was not written"; exit 1; }
	cp $(BUILD_DIR)/reports/rules_6_final.txt $(HANDOFF_DIR)/$(DESIGN)_rules.txt
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "HANDOFF FAIL: $$view was not written"; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)

# The views against each other and against the rules: abstract, blockages, pin order and GDS by the view check,
# and each corner's timing model against the block's own timing on the extracted netlist. Every part runs even
# after one has failed.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_TIMEOUT ?= 1800

handoff-check:
	rm -f $(BUILD_DIR)/reports/handoff_views.txt $(BUILD_DIR)/reports/handoff_model_*.txt
	status=0; \
	timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) flow/lib/handoff_check.py $(HANDOFF_CHECK_DIR) $(DESIGN) $(BUILD_DIR)/reports \
	  2>&1 | tee $(BUILD_DIR)/reports/handoff_views.txt || status=1; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF_CHECK_DIR) timeout $(HANDOFF_TIMEOUT) sta -no_init -exit flow/lib/handoff_compare.tcl \
	    > $(LOGS)/handoff_compare_$$corner.log 2>&1 || { tail -5 $(LOGS)/handoff_compare_$$corner.log; status=1; }; \
	  grep -E "^(PASS|FAIL)" $(BUILD_DIR)/reports/handoff_model_$$corner.txt 2>/dev/null | sed "s/^/$$corner: /" || true; \
	done; \
	if [ $$status -ne 0 ]; then echo "HANDOFF CHECK FAIL"; exit 1; fi
	@echo "HANDOFF CHECK PASS"

# The view check must fail on a copy of the views with one reserved track closed in the abstract or one view
# missing, and the model comparison on a model without one port.
HANDOFF_FAULT_DIR := $(BUILD_DIR)/handoff_fault

handoff-fault:
	status=0; \
	for fault in closed_track missing_view missing_port; do \
	  python3 tests/handoff_fault.py $(HANDOFF_DIR) $(HANDOFF_FAULT_DIR)/$$fault $(DESIGN) $$fault \
	    || { echo "HANDOFF FAULT FAIL: no faulty copy for $$fault"; exit 1; }; \
	  if $(MAKE) handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/$$fault HANDOFF_CHECK_CORNERS=ss_100C_1v60 \
	      > $(LOGS)/handoff_fault_$$fault.log 2>&1; then \
	    echo "HANDOFF FAULT FAIL: the check passed the views with $$fault"; status=1; \
	  elif ! grep -q "$$(python3 tests/handoff_fault.py --expect $$fault)" $(LOGS)/handoff_fault_$$fault.log; then \
	    echo "HANDOFF FAULT FAIL: the check failed on $$fault without naming it"; status=1; \
	  else \
	    echo "handoff fault $$fault: the check failed as it must"; \
	  fi; \
	done; \
	rm -f $(BUILD_DIR)/reports/handoff_views.txt $(BUILD_DIR)/reports/handoff_model_*.txt; \
	if [ $$status -ne 0 ]; then exit 1; fi
	@echo "HANDOFF FAULT PASS: the checks fail on the faulty views"

# The sign-off configuration carries the feed points of the power grid, copied from the floorplan's report;
# a floorplan that moves them makes this fail until they are copied again.
POWER_SOURCES ?= $(BUILD_DIR)/reports/power_sources.toml

power-sources:
	test -f $(POWER_SOURCES) || { echo "POWER SOURCES FAIL: $(POWER_SOURCES) not found"; exit 1; }
	for rail in VPWR VGND; do \
	  grep "^sources.$$rail = " $(POWER_SOURCES) > $(BUILD_DIR)/power_sources_$$rail.txt || { echo "POWER SOURCES FAIL: no $$rail in $(POWER_SOURCES)"; exit 1; }; \
	  grep "^sources.$$rail = " signoff/$(DESIGN).toml | cmp -s - $(BUILD_DIR)/power_sources_$$rail.txt \
	    || { echo "POWER SOURCES FAIL: $$rail feed points in signoff/$(DESIGN).toml differ from $(POWER_SOURCES)"; exit 1; }; \
	done
	@echo "POWER SOURCES PASS"

# The rules report must fail on a copy of the routed database with a block wire on a reserved track.
rules-fault:
	RULES_DB=$(RULES_DB) FAULT_DB=$(BUILD_DIR)/rules_fault.odb $(OPENROAD) tests/rules_fault.tcl > $(LOGS)/rules_fault.log 2>&1 \
	  || { tail -20 $(LOGS)/rules_fault.log; echo "RULES FAULT FAIL: the faulty database was not written"; exit 1; }
	if $(MAKE) rules-report RULES_DB=$(BUILD_DIR)/rules_fault.odb > $(LOGS)/rules_fault_report.log 2>&1; then \
	  echo "RULES FAULT FAIL: the rules report passed a wire on a reserved track and a trunk wire beyond pin access"; exit 1; fi
	grep -q "rules_fault" $(BUILD_DIR)/reports/rules_rules_fault.txt \
	  || { echo "RULES FAULT FAIL: the report does not name the faulty wire"; exit 1; }
	grep -q "^  clock_trunk_clk met2" $(BUILD_DIR)/reports/rules_rules_fault.txt \
	  || { echo "RULES FAULT FAIL: the report does not name the trunk's met2 wire"; exit 1; }
	@echo "RULES FAULT PASS: the rules report fails on the faulty database"

# Everything from the sources to GDS, the full sign-off and the project's own checks. Every check runs
# even after one has failed, and the target fails at the end if any did.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
OWN_CHECKS := power-sources check-floorplan floorplan-fault clock-report rules-report rules-fault handoff-fault \
	handoff-check xstate scan-shift model-check

signoff: finish handoff
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check CHECK_DB=$(BUILD_DIR)/3_1_gplace.odb SCAN_DB=$(BUILD_DIR)/6_final.odb || { echo "FAILED: $$check"; status=1; }; \
	done; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# global route of the placed design, for congestion only
congestion: $(BUILD_DIR)/3_place.odb flow/lib/congestion.tcl
	$(OPENROAD) flow/lib/congestion.tcl > $(LOGS)/congestion.log 2>&1 || (tail -20 $(LOGS)/congestion.log; exit 1)
	grep -A14 "Final congestion report" $(LOGS)/congestion.log | tee $(BUILD_DIR)/reports/congestion.txt

# the checks take the database as it stands and fail if it is missing
early:
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DB)

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/lib/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The floorplan check must fail on the same database with one bank moved off its phase.
floorplan-fault:
	if CHECK_FAULT=macro_phase CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/lib/check_floorplan.tcl > $(LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "FLOORPLAN FAULT FAIL: the check passed a bank moved off its phase"; exit 1; fi
	grep -q "pin edge .* from a reserved track" $(LOGS)/check_floorplan_fault.log \
	  || { tail -20 $(LOGS)/check_floorplan_fault.log; echo "FLOORPLAN FAULT FAIL: the check did not name the moved bank's pin edge"; exit 1; }
	@echo "FLOORPLAN FAULT PASS: the floorplan check fails on a bank moved off its phase"

# what CI runs: the flow through global placement, its early sign-off and the floorplan targets;
# global placement without timing keeps it near 20 minutes (timing-driven placement alone takes about 20)
ci-flow:
	$(MAKE) gplace GPL_TIMING=off
	$(MAKE) early EARLY_DB=$(BUILD_DIR)/3_1_gplace.odb
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/3_1_gplace.odb
	$(MAKE) floorplan-fault CHECK_DB=$(BUILD_DIR)/3_1_gplace.odb
	$(MAKE) power-sources

clean:
	rm -rf $(BUILD_DIR) build/kit

# a small picture of a database for the README, by KLayout from its DEF
PICTURE_DB ?= $(BUILD_DIR)/3_place.odb
PICTURE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard build/kit/*.lef)

picture: $(PICTURE_DB) flow/lib/picture.tcl flow/lib/picture.py
	PICTURE_DB=$(PICTURE_DB) PICTURE_DEF=$(BUILD_DIR)/picture.def $(OPENROAD) flow/lib/picture.tcl > $(LOGS)/picture.log 2>&1
	PICTURE_DEF=$(BUILD_DIR)/picture.def PICTURE_PNG=runs/layout.png PICTURE_LEFS="$(PICTURE_LEFS)" \
	  $(PYTHON_EXE) flow/lib/picture.py >> $(LOGS)/picture.log 2>&1

# function checks of sign-off that need only the sources
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out build/signoff/ci-function -j 6

# the platform's metal fill rules tried on a database, against the reserved tracks (nothing is written back)
FILL_DB ?= $(BUILD_DIR)/2_floorplan.odb
fill-trial:
	FILL_DB=$(FILL_DB) $(OPENROAD) flow/lib/fill_trial.tcl > $(LOGS)/fill_trial.log 2>&1 || { tail -10 $(LOGS)/fill_trial.log; exit 1; }
	cat $(BUILD_DIR)/reports/fill_trial.txt

# the detailed router's markers by the nearest SRAM edge and their depth inside it
EDGE_DB ?= $(BUILD_DIR)/5_route.odb
edge-markers:
	MACRO_DB=$(EDGE_DB) MACRO_BOXES=$(BUILD_DIR)/reports/macro_boxes.txt $(OPENROAD) flow/lib/macro_boxes.tcl > $(LOGS)/macro_boxes.log 2>&1 \
	  || { tail -5 $(LOGS)/macro_boxes.log; exit 1; }
	python3 flow/lib/edge_markers.py $(BUILD_DIR)/reports/5_route_drc.rpt $(BUILD_DIR)/reports/macro_boxes.txt \
	  | tee $(BUILD_DIR)/reports/edge_markers.txt

# slew and setup slack at the SRAMs' address, write-mask and data pins on the hand-off views at ss (estimates)
sram-pins:
	timeout $(HANDOFF_TIMEOUT) sta -no_init -exit flow/lib/sram_pins.tcl > $(LOGS)/sram_pins.log 2>&1 \
	  || { tail -20 $(LOGS)/sram_pins.log; echo "SRAM PINS FAIL: no report"; exit 1; }
	cat $(BUILD_DIR)/reports/sram_pins_ss_100C_1v60.txt

model-check:
	python3 model/check_model.py

# what .ci/run calls
ci:
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) xstate model-check scan-shift SCAN_DB=$(BUILD_DIR)/3_1_gplace.odb

include tests/xstate.mk
include model/model.mk
include tests/scan.mk
