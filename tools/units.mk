# ============================================================================
# units.mk : unit testbenches in the simulator
# ============================================================================

# The register file's event counters to saturation (tests/units), and the
# same bench on a copy with bit 8 of EST_DONE stuck at 0, which is the
# mutant that the block's runs leave alive and must fail here.

UNITS_DIR   ?= $(FLOW_ROOT)/build/units
UNITS_TESTS ?= $(FLOW_ROOT)/tests/units
UNITS_RTL   ?= $(FLOW_ROOT)/rtl
UNITS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: reg-file-counters reg-file-counters-fault

# $(1) folder, $(2) register file source
define units_counters_run
	mkdir -p $(1)
	printf '%s\n' $(UNITS_RTL)/gcr_clock_gate.sv $(2) $(UNITS_TESTS)/reg_file_counters_tb.sv \
	  -v $(UNITS_CELLS)/sg13g2_stdcell.v -v $(UNITS_CELLS)/sg13g2_udp.v +define+FUNCTIONAL > $(1)/files.f
	$(SIM_EXE) sim -f $(1)/files.f --top reg_file_counters_tb --seed 1 > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
endef

reg-file-counters:
	$(call units_counters_run,$(UNITS_DIR)/counters,$(UNITS_RTL)/gcr_reg_file.sv)
	@grep -x "COUNTERS PASS.*" $(UNITS_DIR)/counters/sim.log || { tail -5 $(UNITS_DIR)/counters/sim.log; exit 1; }

reg-file-counters-fault:
	mkdir -p $(UNITS_DIR)/counters_fault
	sed 's/est_done_count\[c\] <= est_done_count\[c\] + 16.d1;/est_done_count[c] <= (est_done_count[c] + 16'"'"'d1) \& 16'"'"'hFEFF;/' \
	  $(UNITS_RTL)/gcr_reg_file.sv > $(UNITS_DIR)/counters_fault/gcr_reg_file.sv
	@! cmp -s $(UNITS_RTL)/gcr_reg_file.sv $(UNITS_DIR)/counters_fault/gcr_reg_file.sv \
	  || { echo "reg-file-counters-fault: the mutant could not be applied"; exit 1; }
	$(call units_counters_run,$(UNITS_DIR)/counters_fault,$(UNITS_DIR)/counters_fault/gcr_reg_file.sv)
	@grep -q "^COUNTERS FAIL" $(UNITS_DIR)/counters_fault/sim.log \
	  || { tail -5 $(UNITS_DIR)/counters_fault/sim.log; echo "reg-file-counters-fault: MISSED"; exit 1; }
	@echo "reg-file-counters-fault: caught EST_DONE bit 8 stuck at 0: $$(grep -m1 '^counter' $(UNITS_DIR)/counters_fault/sim.log)"
