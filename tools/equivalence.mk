# ============================================================================
# equivalence.mk : routed netlist against the RTL with eqcheck
# ============================================================================

EQ_EXE     ?= eqcheck
EQ_REF_EXE ?= gatesyn
EQ_DIR     ?= $(FLOW_ROOT)/build/checks/eqcheck
EQ_WALL_S  ?= 1800
EQ_STAGES  ?= $(SYNTH_DIR)/stages
EQ_NETLIST ?= $(ORFS_RESULTS)/6_final.v
EQ_CELLS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SRAMS   := $(foreach cell,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(SRAM_VIEWS)/lib/$(cell)_slow_1p08V_125C.lib)
EQ_LIBS    := $(EQ_CELLS) $(EQ_SRAMS)
EQ_COMMA   := ,
EQ_SPACE   := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_LIB_YML := $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

.PHONY: equivalence

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. The scan
# outputs leave the reference and a copy of the netlist, scan is held off,
# and with two clocks the pulse rule is off, so crossings go unchecked here.
# The SRAMs are compared at their pins. Only exit 0 is a pass: 2 is no answer.
equivalence:
	@test -f $(EQ_NETLIST) || { echo "equivalence: no $(EQ_NETLIST) (run make final)"; exit 1; }
	@test -d $(EQ_STAGES) || { echo "equivalence: no $(EQ_STAGES) (run make synth)"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cd $$(realpath $(EQ_DIR)) && $(EQ_REF_EXE) ref --top $(FLOW_TOP) \
	  $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  --blackbox RM_IHPSG13_2P_256x16_c2_bm_bist --blackbox RM_IHPSG13_2P_256x32_c2_bm_bist \
	  --remove-port scan_out --findings in/findings.txt --threads $(FLOW_CORES) \
	  -o in/ref.v $(RTL_FILES) > ref.log 2>&1 || { tail -5 ref.log; exit 1; }
	python3 $(FLOW_ROOT)/scripts/drop_output_ports.py $(EQ_NETLIST) \
	  $(EQ_DIR)/in/net.v $(FLOW_TOP) scan_out
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths: ['in/ref.v', 'in/net.v']" \
	  "verilog_design1_top: '$(FLOW_TOP)'" \
	  "verilog_design2_top: '$(FLOW_TOP)'" \
	  "liberty_files: [$(EQ_LIB_YML)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, reg_clk]" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "reset: {core_rst_n: 0, reg_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(FLOW_CORES)" \
	  "budget_wall_s: $(EQ_WALL_S)" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQ_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then tail -15 run.log; echo "EQCHECK FAIL (exit $$status)"; exit 1; fi
	@echo "EQCHECK PASS"

# ============================================================================
# Netlist against netlist
# ============================================================================

# A routed netlist against the synthesized netlist that it was made from,
# each with the scan outputs taken off, under the same holds and reset as
# above and with no hints: an ECO's two steps are this and the synthesized
# netlist against the RTL.
EQG_DIR    ?= $(FLOW_ROOT)/build/checks/eqcheck_gates
EQG_GOLDEN ?= $(NETLIST)

.PHONY: equivalence-gates

equivalence-gates:
	@test -f $(EQG_GOLDEN) || { echo "equivalence-gates: no $(EQG_GOLDEN)"; exit 1; }
	@test -f $(EQ_NETLIST) || { echo "equivalence-gates: no $(EQ_NETLIST)"; exit 1; }
	rm -rf $(EQG_DIR)
	mkdir -p $(EQG_DIR)/in
	python3 $(FLOW_ROOT)/scripts/drop_output_ports.py $(EQG_GOLDEN) $(EQG_DIR)/in/golden.v $(FLOW_TOP) scan_out
	python3 $(FLOW_ROOT)/scripts/drop_output_ports.py $(EQ_NETLIST) $(EQG_DIR)/in/net.v $(FLOW_TOP) scan_out
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/net.v']" \
	  "verilog_design1_top: '$(FLOW_TOP)'" \
	  "verilog_design2_top: '$(FLOW_TOP)'" \
	  "liberty_files: [$(EQ_LIB_YML)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, reg_clk]" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "reset: {core_rst_n: 0, reg_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "control_rule: off" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(FLOW_CORES)" \
	  "budget_wall_s: $(EQ_WALL_S)" > $(EQG_DIR)/job.yaml
	cd $$(realpath $(EQG_DIR)) && $(EQ_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then tail -15 run.log; echo "EQCHECK FAIL (exit $$status)"; exit 1; fi
	@echo "EQCHECK PASS"
