# Scan shift and reset simulations

CHECKS_DIR = $(BUILD)/checks
IVERILOG ?= iverilog
VVP ?= vvp
IVERILOG_FLAGS = -g2012 -DFUNCTIONAL

STDCELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MEMORY_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RTL_MODELS = $(STDCELL_MODELS)/sg13g2_stdcell.v $(STDCELL_MODELS)/sg13g2_udp.v $(MEMORY_MODELS)
GATE_MODELS = $(CHECKS_DIR)/cells/sg13g2_stdcell.v $(STDCELL_MODELS)/sg13g2_udp.v $(MEMORY_MODELS)

SCAN_NETLIST = $(BUILD)/scan/hfu.v
SCAN_CHAINS = $(BUILD)/scan/chains.txt
SYNTH_NETLIST = $(BUILD)/synth/hfu.v
RTL_SOURCES = $(sort $(wildcard rtl/*.sv))

.PHONY: scan-shift scan-shift-final scan-shift-bad reset-x reset-x-bad reset-x-gate full-frame bench-lanes2

# Delay every flip-flop output by 0.1 ns in a copy of the cell models.
# With the kit's zero-delay outputs, a flip-flop behind a clock gate can take the new value of an ungated
# neighbour at the same edge, and shifted bits are lost in Icarus.
$(CHECKS_DIR)/cells/sg13g2_stdcell.v: $(STDCELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	@copy=$@.$$$$; \
	sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' $< > $$copy; \
	grep -q 'buf #(0.1) (Q' $$copy || { echo "FAIL no flip-flop output to delay in $<"; rm $$copy; exit 1; }; \
	mv $$copy $@

# Shift a pattern through every chain of the scan netlist
scan-shift: $(CHECKS_DIR)/cells/sg13g2_stdcell.v
	@test -f $(SCAN_NETLIST) && test -f $(SCAN_CHAINS) || \
	  { echo "FAIL scan-shift: $(SCAN_NETLIST) or $(SCAN_CHAINS) is missing, run make scan first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	@echo "== scan-shift on $(SCAN_NETLIST)"
	@$(IVERILOG) $(IVERILOG_FLAGS) -s scan_shift_tb -o $(CHECKS_DIR)/scan/scan.vvp tb/scan_shift_tb.sv $(SCAN_NETLIST) \
	  $(GATE_MODELS) > $(CHECKS_DIR)/scan/compile.log 2>&1 || { cat $(CHECKS_DIR)/scan/compile.log; exit 1; }
	@start=$$(date +%s); \
	$(VVP) -n $(CHECKS_DIR)/scan/scan.vvp +chains=$(SCAN_CHAINS) 2>&1 | tee $(CHECKS_DIR)/scan_shift.log; \
	echo "scan-shift $$(( $$(date +%s) - start )) s" >> $(CHECKS_DIR)/scan_shift.log
	@grep -q '^scan-shift: .* chains flushed' $(CHECKS_DIR)/scan_shift.log || { echo "FAIL scan-shift: no summary"; exit 1; }
	@! grep -q '^FAIL' $(CHECKS_DIR)/scan_shift.log

# Shift the same pattern through the final netlist, with its clock tree and its repair and hold buffers
FINAL_NETLIST = $(BUILD)/final/hfu.v
scan-shift-final:
	@test -f $(FINAL_NETLIST) || { echo "FAIL scan-shift-final: $(FINAL_NETLIST) is missing, run make final first"; exit 1; }
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) CHECKS_DIR=$(CHECKS_DIR)/final

# Bypass one flip-flop of chain 3 in a copy of the netlist, and expect the flush to fail on that chain only
BROKEN_CHAIN = 3
scan-shift-bad: $(CHECKS_DIR)/cells/sg13g2_stdcell.v
	@test -f $(SCAN_NETLIST) && test -f $(SCAN_CHAINS) || \
	  { echo "FAIL scan-shift-bad: $(SCAN_NETLIST) or $(SCAN_CHAINS) is missing, run make scan first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan_bad
	$(PYTHON_EXE) tb/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_bad/hfu.v \
	  --chain $(BROKEN_CHAIN) --position 500
	@$(IVERILOG) $(IVERILOG_FLAGS) -s scan_shift_tb -o $(CHECKS_DIR)/scan_bad/scan.vvp tb/scan_shift_tb.sv \
	  $(CHECKS_DIR)/scan_bad/hfu.v $(GATE_MODELS) > $(CHECKS_DIR)/scan_bad/compile.log 2>&1 || \
	  { cat $(CHECKS_DIR)/scan_bad/compile.log; exit 1; }
	@if $(VVP) -n $(CHECKS_DIR)/scan_bad/scan.vvp +chains=$(SCAN_CHAINS) > $(CHECKS_DIR)/scan_shift_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_shift_bad.log; echo "scan-shift-bad: the flush passed a broken chain"; exit 1; fi
	@grep '^FAIL chain $(BROKEN_CHAIN)' $(CHECKS_DIR)/scan_shift_bad.log || \
	  { cat $(CHECKS_DIR)/scan_shift_bad.log; echo "scan-shift-bad: no failure of chain $(BROKEN_CHAIN)"; exit 1; }
	@if grep '^FAIL' $(CHECKS_DIR)/scan_shift_bad.log | grep -v '^FAIL chain $(BROKEN_CHAIN)[ :]'; then \
	  echo "scan-shift-bad: other chains failed as well"; exit 1; fi
	@grep '^scan-shift: .* chains flushed' $(CHECKS_DIR)/scan_shift_bad.log
	@echo "scan-shift-bad: the flush failed on chain $(BROKEN_CHAIN) as expected"

# Release the resets of the RTL from unknown flip-flops and check the outputs at every edge
reset-x:
	@mkdir -p $(CHECKS_DIR)/reset
	@echo "== reset-x on the RTL"
	@$(IVERILOG) $(IVERILOG_FLAGS) -s reset_x_tb -o $(CHECKS_DIR)/reset/rtl.vvp tb/reset_x_tb.sv $(RTL_SOURCES) \
	  $(RTL_MODELS) > $(CHECKS_DIR)/reset/compile.log 2>&1 || { cat $(CHECKS_DIR)/reset/compile.log; exit 1; }
	@$(VVP) -n $(CHECKS_DIR)/reset/rtl.vvp 2>&1 | tee $(CHECKS_DIR)/reset_x.log
	@grep -q '^reset-x: .* release orders clean' $(CHECKS_DIR)/reset_x.log || { echo "FAIL reset-x: no summary"; exit 1; }
	@! grep -q '^FAIL' $(CHECKS_DIR)/reset_x.log

# Run the same check on the synthesized netlist
reset-x-gate: $(CHECKS_DIR)/cells/sg13g2_stdcell.v
	@test -f $(SYNTH_NETLIST) || { echo "FAIL reset-x-gate: $(SYNTH_NETLIST) is missing, run make synth first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/reset_gate
	@echo "== reset-x on $(SYNTH_NETLIST)"
	@$(IVERILOG) $(IVERILOG_FLAGS) -s reset_x_tb -o $(CHECKS_DIR)/reset_gate/gate.vvp tb/reset_x_tb.sv $(SYNTH_NETLIST) \
	  $(GATE_MODELS) > $(CHECKS_DIR)/reset_gate/compile.log 2>&1 || { cat $(CHECKS_DIR)/reset_gate/compile.log; exit 1; }
	@$(VVP) -n $(CHECKS_DIR)/reset_gate/gate.vvp 2>&1 | tee $(CHECKS_DIR)/reset_x_gate.log
	@grep -q '^reset-x: .* release orders clean' $(CHECKS_DIR)/reset_x_gate.log || { echo "FAIL reset-x-gate: no summary"; exit 1; }
	@! grep -q '^FAIL' $(CHECKS_DIR)/reset_x_gate.log

# Drop the reset of the south marker register (out_valid) in a copy of the RTL, and expect the check to fail
reset-x-bad:
	@rm -rf $(CHECKS_DIR)/reset_bad
	@mkdir -p $(CHECKS_DIR)/reset_bad/rtl
	@cp $(RTL_SOURCES) $(CHECKS_DIR)/reset_bad/rtl/
	sed -i "/out_beat_q <= '0;/d" $(CHECKS_DIR)/reset_bad/rtl/hfu_beat_ctrl.sv
	@if cmp -s rtl/hfu_beat_ctrl.sv $(CHECKS_DIR)/reset_bad/rtl/hfu_beat_ctrl.sv; then \
	  echo "FAIL reset-x-bad: the reset of out_beat_q was not found in rtl/hfu_beat_ctrl.sv"; exit 1; fi
	@$(IVERILOG) $(IVERILOG_FLAGS) -s reset_x_tb -o $(CHECKS_DIR)/reset_bad/rtl.vvp tb/reset_x_tb.sv \
	  $(addprefix $(CHECKS_DIR)/reset_bad/,$(RTL_SOURCES)) $(RTL_MODELS) > $(CHECKS_DIR)/reset_bad/compile.log 2>&1 || \
	  { cat $(CHECKS_DIR)/reset_bad/compile.log; exit 1; }
	@if $(VVP) -n $(CHECKS_DIR)/reset_bad/rtl.vvp > $(CHECKS_DIR)/reset_x_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/reset_x_bad.log; echo "reset-x-bad: the check passed an RTL without the out_valid reset"; exit 1; fi
	@for order in "together" "core first" "APB first"; do \
	  grep -m 1 "^FAIL $$order: out_valid is unknown" $(CHECKS_DIR)/reset_x_bad.log || \
	    { cat $(CHECKS_DIR)/reset_x_bad.log; echo "reset-x-bad: out_valid not seen unknown with resets released $$order"; exit 1; }; \
	done
	@grep '^reset-x: .* release orders clean' $(CHECKS_DIR)/reset_x_bad.log
	@echo "reset-x-bad: the check failed as expected"

# Run the largest frame on the sign-off command's RTL bench
# The frame is left out of the bench's list for its length (specification, section Verification), so it runs here on
# the bench that the sign-off run has built.
FULL_FRAME_BENCH = $(SIGNOFF_OUT)/bench/obj/bench
full-frame:
	@test -x $(FULL_FRAME_BENCH) || { echo "full-frame: no bench $(FULL_FRAME_BENCH), run the sign-off first"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@echo "== full-frame, log in $(CHECKS_DIR)/full_frame.log"
	@start=$$(date +%s); \
	$(FULL_FRAME_BENCH) +test=offsets +full_frame +period_ns=7.3 > $(CHECKS_DIR)/full_frame.log 2>&1 || true; \
	grep -E "full frame|offsets frame" $(CHECKS_DIR)/full_frame.log | tail -4; \
	if grep -qE "BENCH FAIL|%Error|Assertion failed" $(CHECKS_DIR)/full_frame.log || ! grep -q "^BENCH PASS$$" $(CHECKS_DIR)/full_frame.log; then \
	  tail -n 5 $(CHECKS_DIR)/full_frame.log; echo "full-frame: the run did not pass"; exit 1; fi; \
	echo "full-frame: BENCH PASS in $$(( $$(date +%s) - start )) s"

# Build the RTL bench at LANES = 2 and run every test on it
# The sign-off command builds the bench only at the design's LANES of 4.
VERILATOR ?= verilator
LANES2_DIR = $(CHECKS_DIR)/lanes2
LANES2_TESTS = short_frames workload stalls calibration offsets arithmetic malformed registers reset_core reset_apb \
  reset_both reset_sweep reset_short
LANES2_SOURCES = $(MEMORY_MODELS) $(RTL_SOURCES) tb/hfu_model.sv tb/hfu_tb.sv
$(LANES2_DIR)/obj/bench: $(LANES2_SOURCES)
	@mkdir -p $(LANES2_DIR)
	@echo "== bench-lanes2: building the bench, log in $(LANES2_DIR)/build.log"
	@start=$$(date +%s); \
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DHFU_LANES=2 \
	  --top-module hfu_tb -j $(THREADS) --Mdir $(LANES2_DIR)/obj -o bench \
	  -v $(STDCELL_MODELS)/sg13g2_stdcell.v -v $(STDCELL_MODELS)/sg13g2_udp.v $(LANES2_SOURCES) \
	  > $(LANES2_DIR)/build.log 2>&1 || { tail -n 30 $(LANES2_DIR)/build.log; echo "bench-lanes2: the build failed"; exit 1; }; \
	echo "bench-lanes2: built in $$(( $$(date +%s) - start )) s"

bench-lanes2: $(LANES2_DIR)/obj/bench
	@passed=0; failed=0; \
	for test in $(LANES2_TESTS); do \
	  start=$$(date +%s); \
	  $< +test=$$test +period_ns=7.3 > $(LANES2_DIR)/$$test.log 2>&1 || true; \
	  if grep -qE "BENCH FAIL|%Error|Assertion failed" $(LANES2_DIR)/$$test.log || ! grep -q "^BENCH PASS$$" $(LANES2_DIR)/$$test.log; then \
	    grep -m 1 -E "BENCH FAIL|%Error|Assertion failed" $(LANES2_DIR)/$$test.log || tail -n 3 $(LANES2_DIR)/$$test.log; \
	    failed=$$((failed + 1)); echo "bench-lanes2: $$test FAILED, log in $(LANES2_DIR)/$$test.log"; \
	  else \
	    passed=$$((passed + 1)); echo "bench-lanes2: $$test passed in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "bench-lanes2: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
