# HFU hand-off views

# Hand-off views: GDS, LEF, Liberty and SPEF at the slow and fast corners, netlists and SDC
HANDOFF = $(BUILD)/handoff
$(HANDOFF)/hfu_slow.lib $(HANDOFF)/hfu_fast.lib: $(HANDOFF)/hfu_%.lib: $(BUILD)/final/hfu.odb flow/handoff.tcl $(SDC_FILE)
	@mkdir -p $(HANDOFF)
	STAGE_INPUT=$< STAGE_REPORT=$(HANDOFF)/handoff_$*.rpt HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) \
	  $(OPENROAD) -no_init -exit flow/handoff.tcl > $(HANDOFF)/handoff_$*.log 2>&1 || { tail -20 $(HANDOFF)/handoff_$*.log; exit 1; }
handoff: $(BUILD)/final/hfu.gds $(HANDOFF)/hfu_slow.lib $(HANDOFF)/hfu_fast.lib
	cp $(BUILD)/final/hfu.gds $(HANDOFF)/
	cp constraints/hfu_func.sdc constraints/hfu_shift.sdc $(HANDOFF)/
	@ls -l $(HANDOFF)
