# HFU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export BUILD := $(CURDIR)/build
ifeq ($(strip $(BUILD)),)
  $(error BUILD is empty)
endif
export THREADS ?= 8

include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
# Keep each cell once, since the platform appends its list again in every sub-make, which would change the stage
# settings and rebuild the flow from the tree on (run 04d).
export DONT_USE_CELLS := $(sort $(DONT_USE_CELLS))

OPENROAD ?= openroad
YOSYS ?= yosys
export PYTHON_EXE ?= $(shell command -v python3)
STAGE_TCL := flow/stage.tcl

.PHONY: all ci function check-place picture synth floorplan macros pins power slices place scan spares resize cts groute droute eco channel upsize final gds handoff signoff report check-floorplan check-floorplan-bad early clean FORCE
all: report check-floorplan

# Continuous integration: sources and bench, the flow through placement, the floorplan check and the early sign-off
# The test command: function sign-off, the bench at LANES = 2, the flow through placement with its gates, and the early
# sign-off
CI_CHECKS = function bench-lanes2 check-place check-floorplan check-floorplan-bad early
ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "== ci: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "ci: $$check passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Function checks of the sign-off command on the RTL
function:
	signoff run signoff/hfu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Placement gate in both modes: unconstrained endpoints, names that match nothing, illegal macros, open supplies
check-place: $(BUILD)/resize/hfu.odb
	@mkdir -p $(BUILD)/check_place
	@for mode in func shift; do \
	  STAGE_INPUT=$< STAGE_REPORT=$(BUILD)/check_place/$$mode.rpt CHECK_SDC=$(CURDIR)/constraints/hfu_$$mode.sdc \
	    $(OPENROAD) -no_init -exit flow/check_place.tcl > $(BUILD)/check_place/$$mode.log 2>&1 \
	    || { cat $(BUILD)/check_place/$$mode.log; echo "check-place: $$mode failed"; exit 1; }; \
	  if grep "WARNING STA-" $(BUILD)/check_place/$$mode.log; then echo "check-place: $$mode constraints warn"; exit 1; fi; \
	  grep "^check-place" $(BUILD)/check_place/$$mode.log; \
	done

# Layout picture of the final database
picture: $(BUILD)/final/hfu.odb
	@mkdir -p $(BUILD)/picture
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD)/picture/boxes.txt $(OPENROAD) -no_init -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/picture/boxes.txt doc/images/hfu_layout.png

# Record a stage's inputs by content, so that the stage reruns only when they change
# (1) stage, (2) input files, (3) settings
define inputs
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(foreach name,$(3),echo '$(name)=$($(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one of the own stages on the previous stage's database
# (1) stage, (2) script, (3) input database
define stage
$(BUILD)/$(1)/hfu.odb: $(BUILD)/$(1)/inputs.sha256
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	cd $(BUILD)/$(1) && STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ STAGE_REPORT=$(BUILD)/$(1)/$(1).rpt \
	  $(OPENROAD) -no_init -exit $(CURDIR)/flow/$(2) 2>&1 | tee $(BUILD)/$(1)/$(1).log; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/runtime.txt
$(1): $(BUILD)/$(1)/hfu.odb
endef

# Synthesis
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  NUM_CORES=$(THREADS) YOSYS_EXE=$(shell command -v $(YOSYS)) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
  RESULTS_DIR=$(BUILD)/synth LOG_DIR=$(BUILD)/synth/logs REPORTS_DIR=$(BUILD)/synth/reports OBJECTS_DIR=$(BUILD)/synth/objects

SYNTH_SETTINGS = DESIGN_NAME PLATFORM VERILOG_TOP_PARAMS LIB_FILES ADDITIONAL_LEFS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL \
  ABC_AREA ABC_CLOCK_PERIOD_IN_PS DONT_USE_CELLS
$(eval $(call inputs,synth,$(VERILOG_FILES) flow/synth_names.tcl,$(SYNTH_SETTINGS)))
$(BUILD)/synth/1_synth.odb: $(BUILD)/synth/inputs.sha256
	@echo "== synth"
	@start=$$(date +%s); \
	$(ORFS) clean_synth; \
	$(ORFS) synth 2>&1 | tee $(BUILD)/synth/synth.log; \
	cp $(BUILD)/synth/1_2_yosys.v $(BUILD)/synth/hfu.v; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(BUILD)/synth/runtime.txt
synth: $(BUILD)/synth/1_synth.odb

# Floorplan, macros, pins and power grid
LIBRARIES = $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
$(eval $(call inputs,floorplan,$(BUILD)/synth/1_synth.odb flow/floorplan.tcl $(STAGE_TCL),LIBRARIES REMOVE_ABC_BUFFERS DIE_AREA CORE_AREA PLACE_SITE TRACK_PITCH_X TRACK_PITCH_Y TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT))
$(eval $(call stage,floorplan,floorplan.tcl,$(BUILD)/synth/1_synth.odb))

$(eval $(call inputs,macros,$(BUILD)/floorplan/hfu.odb flow/macros.tcl $(STAGE_TCL),LIBRARIES MACRO_HALO STACK_CHANNEL STACK_PIN_STRIP CAL_MACRO LB_MACRO))
$(eval $(call stage,macros,macros.tcl,$(BUILD)/floorplan/hfu.odb))

$(eval $(call inputs,pins,$(BUILD)/macros/hfu.odb flow/pins.tcl $(STAGE_TCL),LIBRARIES LANES PIN_LAYER_NORTH_SOUTH PIN_LAYER_WEST CAL_MACRO LB_MACRO MACRO_HALO CENTRE_BAND_OVERHANG))
$(eval $(call stage,pins,pins.tcl,$(BUILD)/macros/hfu.odb))

$(eval $(call inputs,power,$(BUILD)/pins/hfu.odb flow/power.tcl $(STAGE_TCL),LIBRARIES CAL_MACRO LB_MACRO SUPPLY_PIN_LAYER STRIPE_WIDTH STRIPE_PITCH STRIPE_OFFSET STRAP_WIDTH STRAP_PITCH STRAP_OFFSET))
$(eval $(call stage,power,power.tcl,$(BUILD)/pins/hfu.odb))

# Slices, placement and scan chains
$(eval $(call inputs,slices,$(BUILD)/power/hfu.odb flow/slices.tcl $(STAGE_TCL),LIBRARIES LANES CAL_MACRO LB_MACRO MACRO_HALO CENTRE_BAND_OVERHANG SLICE_ROW_PITCH CHANNEL_ROW_BITS CAPTURE_LONG_WIRE CAPTURE_STRONG_FLOP STACK_PIN_STRIP))
$(eval $(call stage,slices,slices.tcl,$(BUILD)/power/hfu.odb))

$(eval $(call inputs,place,$(BUILD)/slices/hfu.odb flow/place.tcl $(STAGE_TCL) $(SDC_FILE),LIBRARIES CENTRE_UNITS CENTRE_BAND_OVERHANG STACK_COPY_REACH STACK_STRONG_REGISTERS CAPTURE_STRONG_FLOP MACRO_HALO CAL_MACRO LB_MACRO PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_MAX_PHI_COEF TIE_GROUP_PINS TIE_GROUP_SPAN MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stage,place,place.tcl,$(BUILD)/slices/hfu.odb))

$(eval $(call inputs,scan,$(BUILD)/place/hfu.odb flow/scan_chains.tcl $(STAGE_TCL),LIBRARIES SCAN_CHAINS_CLK SCAN_CHAINS_PCLK SCAN_OUT_BUFFER))
$(eval $(call stage,scan,scan_chains.tcl,$(BUILD)/place/hfu.odb))

$(eval $(call inputs,spares,$(BUILD)/scan/hfu.odb flow/spares.tcl $(STAGE_TCL),LIBRARIES LANES CAL_MACRO LB_MACRO MACRO_HALO CENTRE_BAND_OVERHANG SPARE_LOGIC_CELLS SPARE_DRIVE_CELLS SPARE_TIE_CELL SPARE_TIE_PINS SPARE_DRIVE_REACH SPARE_BIT_REACH SPARE_DISTANCE))
$(eval $(call stage,spares,spares.tcl,$(BUILD)/scan/hfu.odb))

$(eval $(call inputs,resize,$(BUILD)/spares/hfu.odb flow/resize.tcl $(STAGE_TCL) $(SDC_FILE),LIBRARIES CORNER_CAP_SCALE DONT_USE_CELLS REPAIR_DONT_USE PORT_BUFFER))
$(eval $(call stage,resize,resize.tcl,$(BUILD)/spares/hfu.odb))

# Clock tree, routing and fill
$(eval $(call inputs,cts,$(BUILD)/resize/hfu.odb flow/cts.tcl $(STAGE_TCL) flow/rebuffer.tcl $(SDC_FILE),LIBRARIES CORNER_CAP_SCALE DONT_USE_CELLS REPAIR_DONT_USE MACRO_HALO CTS_TRUNK_BUFFER CTS_TAPS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUF_LIST CTS_MACRO_BUFFER CTS_MACRO_CLOCK_LEVELS CTS_LINK_CONTROLS CTS_BALANCE_BUFFER CTS_BALANCE_LIMIT SETUP_MARGIN HOLD_MARGIN REBUFFER_CHAIN_LENGTH))
$(eval $(call stage,cts,cts.tcl,$(BUILD)/resize/hfu.odb))

$(eval $(call inputs,groute,$(BUILD)/cts/hfu.odb flow/groute.tcl $(STAGE_TCL) flow/rebuffer.tcl $(SDC_FILE),LIBRARIES CORNER_CAP_SCALE DONT_USE_CELLS REPAIR_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS GRT_ITERATIONS SETUP_MARGIN HOLD_MARGIN ANTENNA_MARGIN REBUFFER_CHAIN_LENGTH))
$(eval $(call stage,groute,groute.tcl,$(BUILD)/cts/hfu.odb))

$(eval $(call inputs,droute,$(BUILD)/groute/hfu.odb flow/droute.tcl $(STAGE_TCL),LIBRARIES MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SEED ROUTE_END_ITERATION ANTENNA_MARGIN ANTENNA_ROUNDS))
$(eval $(call stage,droute,droute.tcl,$(BUILD)/groute/hfu.odb))

$(eval $(call inputs,eco,$(BUILD)/droute/hfu.odb flow/eco.tcl $(STAGE_TCL) $(SDC_FILE),LIBRARIES CORNER_CAP_SCALE DONT_USE_CELLS REPAIR_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN ROUTE_SEED ROUTE_END_ITERATION ANTENNA_MARGIN ANTENNA_ROUNDS ECO_ROUNDS ECO_MEND_ROUNDS ECO_SETUP_MARGIN ECO_SETUP_TARGET ECO_ELECTRICAL_MARGIN ECO_REPAIR_SLEW ECO_LIFTED_SLEW ECO_MEND_BUFFER ECO_RELIEF_BUFFER ECO_MEND_SLACK ECO_MEND_SLEW MACRO_HALO STACK_PIN_STRIP STACK_REPAIR_ROWS CAL_MACRO LB_MACRO RCX_RULES))
$(eval $(call stage,eco,eco.tcl,$(BUILD)/droute/hfu.odb))

$(eval $(call inputs,channel,$(BUILD)/eco/hfu.odb flow/channel.tcl $(STAGE_TCL) $(SDC_FILE),LIBRARIES CORNER_CAP_SCALE MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SEED ROUTE_END_ITERATION ANTENNA_MARGIN ANTENNA_ROUNDS ECO_MEND_BUFFER MACRO_HALO STACK_PIN_STRIP STACK_REPAIR_ROWS CAL_MACRO LB_MACRO RCX_RULES))
$(eval $(call stage,channel,channel.tcl,$(BUILD)/eco/hfu.odb))

$(eval $(call inputs,upsize,$(BUILD)/channel/hfu.odb flow/upsize.tcl $(STAGE_TCL) $(SDC_FILE),LIBRARIES CORNER_CAP_SCALE DONT_USE_CELLS REPAIR_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_SEED ROUTE_END_ITERATION ANTENNA_MARGIN ANTENNA_ROUNDS RCX_RULES UPSIZE_MARGIN))
$(eval $(call stage,upsize,upsize.tcl,$(BUILD)/channel/hfu.odb))

$(eval $(call inputs,final,$(BUILD)/upsize/hfu.odb flow/final.tcl $(STAGE_TCL),LIBRARIES FILL_CELLS))
$(eval $(call stage,final,final.tcl,$(BUILD)/upsize/hfu.odb))

# GDS streamed from the final database by the flow's KLayout step
$(BUILD)/final/hfu.gds: $(BUILD)/final/hfu.odb
	@echo "== gds"
	@mkdir -p $(BUILD)/final/logs
	$(ORFS) RESULTS_DIR=$(BUILD)/final OBJECTS_DIR=$(BUILD)/final/objects LOG_DIR=$(BUILD)/final/logs \
	  REPORTS_DIR=$(BUILD)/final/reports do-gds
	cp $(BUILD)/final/6_final.gds $@
gds: $(BUILD)/final/hfu.gds

# Full sign-off: every stage to GDS, the sign-off command, then the project's own checks
SIGNOFF_OUT ?= $(BUILD)/signoff/hfu
SIGNOFF_CHECKS = full-frame handoff lef-check lef-check-bad liberty-check liberty-check-bad sdc-check sdc-check-bad scan-shift scan-shift-final scan-shift-bad reset-x reset-x-gate reset-x-bad slice-report slice-report-bad spare-report spare-report-bad pin-order measure measure-bad
signoff: $(BUILD)/final/hfu.gds
	@passed=0; failed=0; \
	echo "== signoff run"; \
	if signoff run signoff/hfu.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "signoff: the sign-off run FAILED"; fi; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== signoff: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "signoff: $$check passed"; \
	  else failed=$$((failed + 1)); echo "signoff: $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Timing and congestion after placement
$(eval $(call inputs,report,$(BUILD)/resize/hfu.odb flow/report.tcl $(STAGE_TCL) $(SDC_FILE),LIBRARIES CORNER_CAP_SCALE MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS))
$(BUILD)/report/report.rpt: $(BUILD)/report/inputs.sha256
	@echo "== report"
	@start=$$(date +%s); \
	cd $(BUILD)/report && STAGE_INPUT=$(BUILD)/resize/hfu.odb STAGE_REPORT=$@ \
	  $(OPENROAD) -no_init -exit $(CURDIR)/flow/report.tcl 2>&1 | tee $(BUILD)/report/report.log; \
	sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/report/report.log >> $@; \
	echo "report $$(( $$(date +%s) - start )) s" > $(BUILD)/report/runtime.txt
report: $(BUILD)/report/report.rpt

# Floorplan and scan check
check-floorplan: $(BUILD)/resize/hfu.odb
	STAGE_INPUT=$< FLOORPLAN_INPUT=$(BUILD)/floorplan/hfu.odb $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# The check must fail on a copy with a turned macro, a pin on the east edge, chains that mix clocks and a TopMetal2 strap
check-floorplan-bad: $(BUILD)/resize/hfu.odb
	@mkdir -p $(BUILD)/check_bad
	STAGE_INPUT=$< STAGE_OUTPUT=$(BUILD)/check_bad/hfu.odb $(OPENROAD) -no_init -exit tests/cases/bad_floorplan.tcl
	@if STAGE_INPUT=$(BUILD)/check_bad/hfu.odb FLOORPLAN_INPUT=$(BUILD)/floorplan/hfu.odb $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(BUILD)/check_bad/check.log 2>&1; then \
	  cat $(BUILD)/check_bad/check.log; echo "check-floorplan-bad: the check passed a bad database"; exit 1; fi
	@for check in "macro orientation" "pin edges" "scan chain clock purity" "routing layers"; do \
	  grep "^FAIL $$check" $(BUILD)/check_bad/check.log || { echo "check-floorplan-bad: no failure of $$check"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed as expected"

# Constraints and taps on the placed database
early: $(BUILD)/resize/hfu.odb
	signoff run signoff/hfu.toml --early $(BUILD)/resize/hfu.odb -j $(THREADS) --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/macros $(BUILD)/pins $(BUILD)/power $(BUILD)/slices \
	  $(BUILD)/place $(BUILD)/scan $(BUILD)/spares $(BUILD)/resize $(BUILD)/cts $(BUILD)/groute $(BUILD)/droute $(BUILD)/eco $(BUILD)/channel $(BUILD)/upsize $(BUILD)/final \
	  $(BUILD)/report $(BUILD)/check_bad $(BUILD)/handoff
include tb/checks.mk
include flow/handoff.mk
include flow/reports.mk
