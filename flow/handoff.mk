# HFU hand-off views and their checks

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_DB = $(BUILD)/final/hfu.odb
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(HANDOFF)/hfu.gds $(HANDOFF)/hfu.lef $(HANDOFF)/hfu.v $(HANDOFF)/hfu_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hfu_$(corner).lib $(HANDOFF)/hfu_$(corner).spef) \
  $(HANDOFF_MODES:%=$(HANDOFF)/hfu_%.sdc) $(HANDOFF)/slices.rpt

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
	@cat $(addprefix $(HANDOFF_WORK)/,gds.time lef.time netlist.time $(HANDOFF_CORNERS:=.time) $(HANDOFF_MODES:%=sdc_%.time) slices.time)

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

# Write each mode's SDC with the reference pins that at_mean_arrival chooses on the final layout at both corners,
# so that the file loads without the sign-off command's helper
$(HANDOFF)/hfu_%.sdc: constraints/hfu_%.sdc $(HANDOFF_DB) $(HANDOFF_CORNERS:%=$(HANDOFF)/hfu_%.spef) flow/handoff_sdc.tcl \
  | $(HANDOFF_WORK)
	@$(call timed,sdc_$*,STAGE_INPUT=$(HANDOFF_DB) STAGE_REPORT=$(HANDOFF_WORK)/sdc_$*.rpt MODE_SDC=$(CURDIR)/$< \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$@ $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl)
	@grep "^handoff-sdc" $(HANDOFF_WORK)/sdc_$*.rpt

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

# Largest difference in ns between the worst slacks of a hand-off SDC and of the mode's own constraint file, beyond
# the distance between their reference registers, and the largest such distance
# A session of one corner lets at_mean_arrival pick the register nearest that corner's own mean, while the hand-off
# file keeps the one nearest the mean at both corners. The two clk registers were 2.1 ps apart at the slow corner,
# which moved the port slacks by as much. The distance is held to 5 ps, so that a pin elsewhere in the tree fails.
SDC_TOLERANCE = 0.001
SDC_PIN_DISTANCE = 0.005
SDC_LIBERTY_slow = $(SLOW_LIB_FILES)
SDC_LIBERTY_fast = $(FAST_LIB_FILES)
SDC_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc-check-$(mode)-$(corner)))
STA ?= sta

.PHONY: sdc-check sdc-check-bad $(SDC_CHECKS)

# Load a hand-off SDC in a fresh sta session with the hand-off views of one corner, beside the mode's own constraint
# file in a second session: (1) SDC, (2) mode, (3) corner, (4) folder of the constraints as read
SDC_CHECK = CHECK_SDC=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) MODE_SDC=$(CURDIR)/constraints/hfu_$(2).sdc \
  CHECK_LIBERTY="$(SDC_LIBERTY_$(3))" CHECK_NETLIST=$(HANDOFF)/hfu.v CHECK_SPEF=$(HANDOFF)/hfu_$(3).spef \
  CHECK_WORK=$(4) SDC_TOLERANCE=$(SDC_TOLERANCE) SDC_PIN_DISTANCE=$(SDC_PIN_DISTANCE) \
  $(STA) -no_init -no_splash -exit flow/sdc_check.tcl
sdc-check: $(SDC_CHECKS)
$(SDC_CHECKS): sdc-check-%: $(HANDOFF)/hfu.v $(HANDOFF_CORNERS:%=$(HANDOFF)/hfu_%.spef) $(HANDOFF_MODES:%=$(HANDOFF)/hfu_%.sdc)
	@echo "== sdc-check $(subst -, ,$*), log in $(HANDOFF_WORK)/sdc_check_$*.log"
	@if ! $(call SDC_CHECK,$(HANDOFF)/hfu_$(word 1,$(subst -, ,$*)).sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(HANDOFF_WORK)) \
	  > $(HANDOFF_WORK)/sdc_check_$*.log 2>&1; then \
	  grep -E "^(sdc-check|Error)" $(HANDOFF_WORK)/sdc_check_$*.log; echo "sdc-check: $* failed"; exit 1; fi
	@grep "^sdc-check" $(HANDOFF_WORK)/sdc_check_$*.log
	@grep -q "^sdc-check $(subst -, ,$*): pass" $(HANDOFF_WORK)/sdc_check_$*.log || { echo "sdc-check: $* did not finish"; exit 1; }

# Run the check on a damaged copy of the function mode's SDC at the slow corner, which must fail on (2) and on
# nothing that matches (3): (1) copy
BAD_SDC = $(HANDOFF_WORK)/bad/sdc
SDC_CHECK_BAD = echo "== sdc-check-bad on $(1).sdc, log in $(BAD_SDC)/$(1).log"; mkdir -p $(BAD_SDC)/$(1); \
  if $(call SDC_CHECK,$(BAD_SDC)/$(1).sdc,func,slow,$(BAD_SDC)/$(1)) > $(BAD_SDC)/$(1).log 2>&1; then \
    grep "^sdc-check" $(BAD_SDC)/$(1).log; echo "sdc-check-bad: the check passed $(1).sdc"; exit 1; fi; \
  grep "FAIL" $(BAD_SDC)/$(1).log || true; \
  grep -qE "FAIL $(2)" $(BAD_SDC)/$(1).log || { echo "sdc-check-bad: $(1).sdc did not fail on $(2)"; exit 1; }; \
  if grep "FAIL" $(BAD_SDC)/$(1).log | grep -E "$(3)"; then echo "sdc-check-bad: $(1).sdc failed for another reason"; exit 1; fi

# The check must fail on copies whose reference pins name no pin, which still source the helper, and which have no
# reference pins, so that the budgets count from the clock's ideal edge
sdc-check-bad: $(HANDOFF)/hfu.v $(HANDOFF)/hfu_slow.spef $(HANDOFF)/hfu_func.sdc
	@mkdir -p $(BAD_SDC)
	sed -E 's/(-reference_pin \[get_pins \{)/\1u_missing\//g' $(HANDOFF)/hfu_func.sdc > $(BAD_SDC)/missing_pin.sdc
	sed '1a source /opt/signoff/sdc.tcl' $(HANDOFF)/hfu_func.sdc > $(BAD_SDC)/helper.sdc
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//g' $(HANDOFF)/hfu_func.sdc > $(BAD_SDC)/no_pins.sdc
	@for copy in missing_pin helper no_pins; do \
	  if cmp -s $(HANDOFF)/hfu_func.sdc $(BAD_SDC)/$$copy.sdc; then echo "sdc-check-bad: $$copy.sdc is unchanged"; exit 1; fi; \
	done
	@$(call SDC_CHECK_BAD,missing_pin,the SDC read warns: Warning .*u_missing/.* not found,sources|names /opt|differs)
	@$(call SDC_CHECK_BAD,helper,the SDC sources /opt/signoff/sdc.tcl,warns|stops|differs|no .* slack)
	@$(call SDC_CHECK_BAD,no_pins,hold slack differs,sources|names /opt|warns|stops|no .* slack)
	@echo "sdc-check-bad: the check failed on each damaged copy, as expected"
