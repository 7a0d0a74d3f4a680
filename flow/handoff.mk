# HFU hand-off views and their checks

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_DB = $(BUILD)/final/hfu.odb
HANDOFF_CORNERS = slow fast
HANDOFF_VIEWS = $(HANDOFF)/hfu.gds $(HANDOFF)/hfu.lef $(HANDOFF)/hfu.v $(HANDOFF)/hfu_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hfu_$(corner).lib $(HANDOFF)/hfu_$(corner).spef) \
  $(HANDOFF)/hfu_func.sdc $(HANDOFF)/hfu_shift.sdc $(HANDOFF)/slices.rpt

# Capacitance of each corner against the kit's single set of RC rules.
# These are the maximum and minimum RC of the sign-off timing, so the views agree with it.
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_fast = 0.88

# Largest difference in ns between a figure of a timing model and the full timing run, and the output load in pF
# at which clock-to-output is compared (that of the port budgets)
LIBERTY_TOLERANCE = 0.010
LIBERTY_CHECK_LOAD = 0.020

LIBERTY_CHECKS = $(foreach corner,$(HANDOFF_CORNERS),liberty-check-$(corner))

.PHONY: lef-check lef-check-bad liberty-check liberty-check-bad $(LIBERTY_CHECKS)

# Run a command with its output in a log, and keep its run time: (1) name, (2) command
timed = start=$$(date +%s); \
  if ! $(2) > $(HANDOFF_WORK)/$(1).log 2>&1; then tail -20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed"; exit 1; fi; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_WORK)/$(1).time

$(HANDOFF_WORK):
	@mkdir -p $@

# Hand-off views: GDS, LEF, netlists, Liberty and SPEF at the slow and fast corners, SDC and the slice report
handoff: $(HANDOFF_VIEWS)
	@echo "== handoff: views in $(HANDOFF)"
	@ls -l $(HANDOFF_VIEWS)
	@cat $(addprefix $(HANDOFF_WORK)/,gds.time lef.time netlist.time $(HANDOFF_CORNERS:=.time) sdc.time slices.time)

$(HANDOFF)/hfu.gds: $(BUILD)/final/hfu.gds | $(HANDOFF_WORK)
	@$(call timed,gds,cp $< $@)

$(HANDOFF)/hfu.lef: $(HANDOFF_DB) flow/handoff_lef.tcl | $(HANDOFF_WORK)
	@$(call timed,lef,STAGE_INPUT=$< HANDOFF_LEF=$@ $(OPENROAD) -no_init -exit flow/handoff_lef.tcl)

$(HANDOFF)/hfu.v $(HANDOFF)/hfu_power.v &: $(HANDOFF_DB) flow/handoff_netlist.tcl | $(HANDOFF_WORK)
	@$(call timed,netlist,STAGE_INPUT=$< HANDOFF_NETLIST=$(HANDOFF)/hfu.v HANDOFF_POWER_NETLIST=$(HANDOFF)/hfu_power.v \
	  $(OPENROAD) -no_init -exit flow/handoff_netlist.tcl)

# Write the function mode's constraints without driving cells, port loads and derates for the timing views.
# write_timing_model counts a port's driving cell and load into its arcs, and derates only the last stage of a
# clock-to-output arc, so the chip applies its own drivers, loads and derates to the models instead.
$(HANDOFF_WORK)/views.sdc: $(SDC_FILE) flow/handoff.mk | $(HANDOFF_WORK)
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' -e '/^set_timing_derate /d' $< > $@
	@! grep -nE 'set_driving_cell|set_load|set_timing_derate' $@

# Write the SPEF and the Liberty model of one corner in a session of its own
$(HANDOFF)/hfu_%.lib $(HANDOFF)/hfu_%.spef: $(HANDOFF_DB) flow/handoff.tcl $(HANDOFF_WORK)/views.sdc | $(HANDOFF_WORK)
	@$(call timed,$*,STAGE_INPUT=$< STAGE_REPORT=$(HANDOFF_WORK)/$*.rpt HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$*) HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc \
	  $(OPENROAD) -no_init -exit flow/handoff.tcl)
	@grep "^$*:" $(HANDOFF_WORK)/$*.rpt

$(HANDOFF)/hfu_func.sdc $(HANDOFF)/hfu_shift.sdc &: constraints/hfu_func.sdc constraints/hfu_shift.sdc | $(HANDOFF_WORK)
	@$(call timed,sdc,cp $^ $(HANDOFF)/)

$(HANDOFF)/slices.rpt: $(HANDOFF_DB) flow/slice_report.tcl | $(HANDOFF_WORK)
	@$(call timed,slices,STAGE_INPUT=$< STAGE_REPORT=$@ $(OPENROAD) -no_init -exit flow/slice_report.tcl)
	@grep "^slice-report" $(HANDOFF_WORK)/slices.log | tail -3

# Check the abstract against the final database, the pin tables and the layer rules
LEF_CHECK = CHECK_LEF=$(1) STAGE_INPUT=$(HANDOFF_DB) PIN_TABLES=doc/pins $(OPENROAD) -no_init -exit flow/lef_check.tcl
lef-check: $(HANDOFF)/hfu.lef
	@echo "== lef-check on $<"
	@$(call LEF_CHECK,$<)

# The check must fail on a copy of the abstract that is smaller, has apb_sel on Metal4, in_valid and in_sol swapped,
# VSS on Metal5, no Metal3 obstruction and an obstruction on TopMetal2
BAD_LEF = $(HANDOFF_WORK)/bad/hfu.lef
lef-check-bad: $(HANDOFF)/hfu.lef
	@mkdir -p $(dir $(BAD_LEF))
	sed -e 's/^  SIZE [0-9.]* BY/  SIZE 1000 BY/' \
	  -e '/^  PIN apb_sel$$/,/^  END apb_sel$$/s/LAYER Metal3 ;/LAYER Metal4 ;/' \
	  -e 's/^  \(PIN\|END\) in_valid$$/  \1 in_swap/; s/^  \(PIN\|END\) in_sol$$/  \1 in_valid/; s/^  \(PIN\|END\) in_swap$$/  \1 in_sol/' \
	  -e '/^  PIN VSS$$/,/^  END VSS$$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/' \
	  -e '/^  OBS$$/,/^  END$$/{/LAYER Metal3 ;/{N;d}}' \
	  -e 's/^  OBS$$/  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;/' $< > $(BAD_LEF)
	@if $(call LEF_CHECK,$(BAD_LEF)) > $(HANDOFF_WORK)/bad/lef_check.log 2>&1; then \
	  cat $(HANDOFF_WORK)/bad/lef_check.log; echo "lef-check-bad: the check passed a damaged abstract"; exit 1; fi
	@for check in "block size" "signal pins" "pin order" "supply pins" "obstructions" "nothing on"; do \
	  grep -A1 "^FAIL $$check" $(HANDOFF_WORK)/bad/lef_check.log || { \
	    cat $(HANDOFF_WORK)/bad/lef_check.log; echo "lef-check-bad: no failure of $$check"; exit 1; }; \
	done
	@echo "lef-check-bad: the check failed as expected"

# Compare each timing model with a full timing run of its corner: same constraints, the corner's SPEF
LIBERTY_CHECK = CHECK_CORNER=$(1) CHECK_LIBERTY=$(2) CHECK_SPEF=$(HANDOFF)/hfu_$(1).spef CHECK_SDC=$(HANDOFF_WORK)/views.sdc \
  MODE_SDC=$(SDC_FILE) LIBERTY_TOLERANCE=$(LIBERTY_TOLERANCE) CHECK_LOAD=$(LIBERTY_CHECK_LOAD) STAGE_INPUT=$(HANDOFF_DB) STAGE_REPORT=$(3) \
  $(OPENROAD) -no_init -exit flow/liberty_check.tcl
liberty-check: $(LIBERTY_CHECKS)
$(LIBERTY_CHECKS): liberty-check-%: $(HANDOFF)/hfu_%.lib $(HANDOFF)/hfu_%.spef $(HANDOFF_WORK)/views.sdc
	@echo "== liberty-check $*, log in $(HANDOFF_WORK)/liberty_check_$*.log"
	@start=$$(date +%s); \
	if ! $(call LIBERTY_CHECK,$*,$<,$(HANDOFF_WORK)/liberty_check_$*.rpt) > $(HANDOFF_WORK)/liberty_check_$*.log 2>&1; then \
	  grep -E "^(liberty-check|Error)" $(HANDOFF_WORK)/liberty_check_$*.log; echo "liberty-check: $* failed"; exit 1; fi; \
	grep "^liberty-check" $(HANDOFF_WORK)/liberty_check_$*.log; \
	echo "liberty-check $*: $$(( $$(date +%s) - start )) s"

# The comparison must fail on a copy of the slow model whose rising clock-to-output table of out_height[0] is
# scaled by 1.02, and on that arc alone
BAD_LIBERTY = $(HANDOFF_WORK)/bad/hfu_slow.lib
liberty-check-bad: $(HANDOFF)/hfu_slow.lib $(HANDOFF)/hfu_slow.spef $(HANDOFF_WORK)/views.sdc
	@mkdir -p $(dir $(BAD_LIBERTY))
	awk 'index($$0, "pin(\"out_height[0]\")") {port = 1} port && /cell_rise/ {table = 1} \
	  table && /values\(/ { \
	    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); scaled = ""; \
	    for (point = 1; point <= count; point++) scaled = scaled (point > 1 ? "," : "") sprintf("%.5f", values[point] * 1.02); \
	    sub(/"[^"]*"/, "\"" scaled "\""); port = 0; table = 0 } \
	  {print}' $< > $(BAD_LIBERTY)
	@if cmp -s $< $(BAD_LIBERTY); then echo "liberty-check-bad: no arc of out_height[0] was scaled"; exit 1; fi
	@echo "== liberty-check-bad, log in $(HANDOFF_WORK)/bad/liberty_check.log"
	@if $(call LIBERTY_CHECK,slow,$(BAD_LIBERTY),$(HANDOFF_WORK)/bad/liberty_check.rpt) \
	  > $(HANDOFF_WORK)/bad/liberty_check.log 2>&1; then \
	  grep "^liberty-check" $(HANDOFF_WORK)/bad/liberty_check.log; echo "liberty-check-bad: the comparison passed a damaged model"; exit 1; fi
	@grep "FAIL out_height\[0\] output against clk (rise)" $(HANDOFF_WORK)/bad/liberty_check.log || { \
	  grep -E "^(liberty-check|Error)" $(HANDOFF_WORK)/bad/liberty_check.log; \
	  echo "liberty-check-bad: no failure of the scaled arc"; exit 1; }
	@if grep "FAIL " $(HANDOFF_WORK)/bad/liberty_check.log | grep -v "FAIL out_height\[0\] output against clk (rise)" \
	  | grep -v "FAIL [0-9]* of"; then echo "liberty-check-bad: other arcs failed as well"; exit 1; fi
	@echo "liberty-check-bad: the comparison failed on the scaled arc alone, as expected"
