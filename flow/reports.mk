# HFU slice report, pin order and measurements

REPORTS = $(BUILD)/reports
SLICE_DB ?= $(BUILD)/final/hfu.odb
PIN_DB ?= $(BUILD)/resize/hfu.odb
MEASURE_DB ?= $(BUILD)/final/hfu.odb
MEASURE_SPEF ?= $(BUILD)/handoff/hfu_slow.spef
MEASURE_TARGETS = measure-slow measure-fast

.PHONY: slice-report slice-report-bad pin-order measure $(MEASURE_TARGETS)

# Every lane register in its slice and in order, and the capture rows along their macros
slice-report:
	@test -f $(SLICE_DB) || { echo "slice-report: no database $(SLICE_DB)"; exit 1; }
	@mkdir -p $(REPORTS)
	STAGE_INPUT=$(SLICE_DB) STAGE_REPORT=$(REPORTS)/slices.rpt $(OPENROAD) -no_init -exit flow/slice_report.tcl

# The report must fail on a copy with one register moved out of its slice and two bits of another swapped.
# Bits that already fail on the original are expected to fail on the copy as well, and no others.
BAD_SLICES = $(REPORTS)/bad
slice-report-bad:
	@test -f $(SLICE_DB) || { echo "slice-report-bad: no database $(SLICE_DB)"; exit 1; }
	@mkdir -p $(BAD_SLICES)
	STAGE_INPUT=$(SLICE_DB) STAGE_OUTPUT=$(BAD_SLICES)/hfu.odb $(OPENROAD) -no_init -exit tests/cases/bad_slices.tcl
	@STAGE_INPUT=$(SLICE_DB) STAGE_REPORT=$(BAD_SLICES)/original.rpt \
	  $(OPENROAD) -no_init -exit flow/slice_report.tcl > $(BAD_SLICES)/original.log 2>&1 || true
	@grep "register bits" $(BAD_SLICES)/original.log || { cat $(BAD_SLICES)/original.log; \
	  echo "slice-report-bad: the report did not run on the original"; exit 1; }
	@if STAGE_INPUT=$(BAD_SLICES)/hfu.odb STAGE_REPORT=$(BAD_SLICES)/slices.rpt \
	  $(OPENROAD) -no_init -exit flow/slice_report.tcl > $(BAD_SLICES)/report.log 2>&1; then \
	  cat $(BAD_SLICES)/report.log; echo "slice-report-bad: the report passed a bad database"; exit 1; fi
	@grep "register bits" $(BAD_SLICES)/report.log || { cat $(BAD_SLICES)/report.log; \
	  echo "slice-report-bad: the report did not run on the copy"; exit 1; }
	@awk '$$11 == "FAIL" {print $$1}' $(BAD_SLICES)/original.rpt | sort > $(BAD_SLICES)/original_failures.txt
	@awk '$$11 == "FAIL" {print $$1}' $(BAD_SLICES)/slices.rpt | sort > $(BAD_SLICES)/failures.txt
	@if sort $(BAD_SLICES)/expected.txt | comm -12 - $(BAD_SLICES)/original_failures.txt | grep .; then \
	  echo "slice-report-bad: these damaged bits fail on the original already"; exit 1; fi
	@sort -u $(BAD_SLICES)/original_failures.txt $(BAD_SLICES)/expected.txt | diff - $(BAD_SLICES)/failures.txt || { \
	  echo "slice-report-bad: the report did not fail on exactly the damaged bits (< missed, > extra)"; exit 1; }
	@echo "slice-report-bad: the report failed on the $$(wc -l < $(BAD_SLICES)/expected.txt) damaged bits and no others"

# Write the pin tables doc/pins/north.csv and doc/pins/south.csv from the placed database, and check the edges
pin-order:
	@test -f $(PIN_DB) || { echo "pin-order: no database $(PIN_DB)"; exit 1; }
	@mkdir -p $(REPORTS) doc/pins
	STAGE_INPUT=$(PIN_DB) STAGE_REPORT=$(REPORTS)/pins.rpt PIN_TABLES=$(CURDIR)/doc/pins \
	  $(OPENROAD) -no_init -exit flow/pin_order.tcl

# Utilization, clock insertion delay and skew, one session per corner (make -j2 runs both at once)
measure: $(MEASURE_TARGETS)
$(MEASURE_TARGETS): measure-%:
	@test -f $(MEASURE_DB) || { echo "measure: no database $(MEASURE_DB)"; exit 1; }
	@mkdir -p $(REPORTS)
	@echo "== measure $* on $(MEASURE_DB), log in $(REPORTS)/measure_$*.log"
	@start=$$(date +%s); \
	if ! STAGE_INPUT=$(MEASURE_DB) STAGE_REPORT=$(REPORTS)/measure_$*.rpt MEASURE_CORNER=$* MEASURE_SPEF=$(MEASURE_SPEF) \
	  $(OPENROAD) -no_init -exit flow/measure.tcl > $(REPORTS)/measure_$*.log 2>&1; then \
	  grep -E "^(measure|Error)" $(REPORTS)/measure_$*.log; echo "measure: $* failed"; exit 1; fi; \
	grep "^measure $*:" $(REPORTS)/measure_$*.log; \
	echo "measure $*: $$(( $$(date +%s) - start )) s"

# The measurements must fail on a copy in which one calibration macro is clocked from its capture row's net.
# Pins that already fail on the original are expected to fail on the copy as well, and no others.
BAD_MEASURE = $(REPORTS)/measure_bad
.PHONY: measure-bad
measure-bad:
	@test -f $(MEASURE_DB) || { echo "measure-bad: no database $(MEASURE_DB)"; exit 1; }
	@mkdir -p $(BAD_MEASURE)
	STAGE_INPUT=$(MEASURE_DB) STAGE_OUTPUT=$(BAD_MEASURE)/hfu.odb $(OPENROAD) -no_init -exit tests/cases/bad_macro_clock.tcl
	@STAGE_INPUT=$(MEASURE_DB) STAGE_REPORT=$(BAD_MEASURE)/original.rpt MEASURE_CORNER=slow MEASURE_SPEF=$(MEASURE_SPEF) \
	  $(OPENROAD) -no_init -exit flow/measure.tcl > $(BAD_MEASURE)/original.log 2>&1 || true
	@grep "^measure slow: utilization" $(BAD_MEASURE)/original.log || { cat $(BAD_MEASURE)/original.log; \
	  echo "measure-bad: the measurement did not run on the original"; exit 1; }
	@if STAGE_INPUT=$(BAD_MEASURE)/hfu.odb STAGE_REPORT=$(BAD_MEASURE)/measure.rpt MEASURE_CORNER=slow \
	  MEASURE_SPEF=$(MEASURE_SPEF) $(OPENROAD) -no_init -exit flow/measure.tcl > $(BAD_MEASURE)/measure.log 2>&1; then \
	  cat $(BAD_MEASURE)/measure.log; echo "measure-bad: the measurement passed a bad database"; exit 1; fi
	@grep "^measure slow: utilization" $(BAD_MEASURE)/measure.log || { cat $(BAD_MEASURE)/measure.log; \
	  echo "measure-bad: the measurement did not run on the copy"; exit 1; }
	@sed -n 's/^measure slow: FAIL macro clock \([^ ]*\) .*/\1/p' $(BAD_MEASURE)/original.log | sort > $(BAD_MEASURE)/original_failures.txt
	@sed -n 's/^measure slow: FAIL macro clock \([^ ]*\) .*/\1/p' $(BAD_MEASURE)/measure.log | sort > $(BAD_MEASURE)/failures.txt
	@if sort $(BAD_MEASURE)/expected.txt | comm -12 - $(BAD_MEASURE)/original_failures.txt | grep .; then \
	  echo "measure-bad: the damaged pin fails on the original already"; exit 1; fi
	@sort -u $(BAD_MEASURE)/original_failures.txt $(BAD_MEASURE)/expected.txt | diff - $(BAD_MEASURE)/failures.txt || { \
	  echo "measure-bad: the measurement did not fail on exactly the damaged pin (< missed, > extra)"; exit 1; }
	@echo "measure-bad: the measurement failed on $$(cat $(BAD_MEASURE)/expected.txt) as expected"

# Every planned spare cell present and in its cluster, inputs on tie cells and outputs open, on the final database and
# the final netlist, and the largest distance from a register to its nearest cluster
SPARE_DB ?= $(BUILD)/final/hfu.odb
SPARE_NETLIST ?= $(BUILD)/final/hfu.v
.PHONY: spare-report spare-report-bad
spare-report:
	@test -f $(SPARE_DB) && test -f $(SPARE_NETLIST) || { echo "spare-report: no $(SPARE_DB) or $(SPARE_NETLIST)"; exit 1; }
	@mkdir -p $(REPORTS)
	STAGE_INPUT=$(SPARE_DB) SPARE_NETLIST=$(SPARE_NETLIST) $(OPENROAD) -no_init -exit flow/spare_report.tcl \
	  2>&1 | tee $(REPORTS)/spares.rpt

# The report must fail on a copy with one spare removed, one input left open and one output connected, on both the
# database and the netlist, and on nothing else
BAD_SPARES = $(REPORTS)/spares_bad
spare-report-bad:
	@test -f $(SPARE_DB) || { echo "spare-report-bad: no database $(SPARE_DB)"; exit 1; }
	@mkdir -p $(BAD_SPARES)
	STAGE_INPUT=$(SPARE_DB) STAGE_OUTPUT=$(BAD_SPARES)/hfu.odb BAD_NETLIST=$(BAD_SPARES)/hfu.v \
	  BAD_EXPECTED=$(BAD_SPARES)/expected.txt $(OPENROAD) -no_init -exit tests/cases/bad_spares.tcl
	@if STAGE_INPUT=$(BAD_SPARES)/hfu.odb SPARE_NETLIST=$(BAD_SPARES)/hfu.v \
	  $(OPENROAD) -no_init -exit flow/spare_report.tcl > $(BAD_SPARES)/report.log 2>&1; then \
	  cat $(BAD_SPARES)/report.log; echo "spare-report-bad: the report passed a bad database"; exit 1; fi
	@grep "^spare-report: .* spare and tie cells in the netlist" $(BAD_SPARES)/report.log || { \
	  cat $(BAD_SPARES)/report.log; echo "spare-report-bad: the report did not reach the netlist"; exit 1; }
	@grep '^FAIL' $(BAD_SPARES)/report.log | sed -E -e 's/^FAIL ((database|netlist): ((input|output) )?spare_[A-Za-z0-9_]+(\/[A-Z0-9_]+)?) .*/\1/' \
	  -e 's/^FAIL //' | sort > $(BAD_SPARES)/failures.txt
	@sort $(BAD_SPARES)/expected.txt | diff - $(BAD_SPARES)/failures.txt || { \
	  echo "spare-report-bad: the report did not fail on exactly the damaged cells (< missed, > extra)"; exit 1; }
	@echo "spare-report-bad: the report failed on the $$(wc -l < $(BAD_SPARES)/expected.txt) damaged items and no others"
