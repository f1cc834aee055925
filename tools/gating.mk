# ============================================================================
# gating.mk : unit clock gate check in the simulator
# ============================================================================

# The bench runs of design.json, the status run and the counter-clear run,
# each with the unit gates opened (tests/gating/open_clock_gate.sv) and the
# monitor that scripts/gate_check.py writes from the synthesized netlist
# beside the bench. A register of a gated group that changes at an edge
# where its gate would have been closed fails the check. The fault run
# takes every enable one cycle late and must see a change in every group.

GATING_DIR     ?= $(FLOW_ROOT)/build/gating
GATING_TESTS   := $(FLOW_ROOT)/tests/gating
GATING_PATTERN := *.u_cg_unit
GATING_SCRIPT  := python3 $(FLOW_ROOT)/scripts/gate_check.py
GATING_MONITOR := $(GATING_DIR)/gcr_gate_check.sv

GATING_DESIGN  ?= $(DESIGN_JSON)
GATING_NETLIST ?= $(NETLIST)
# Run names join plusargs with '_' and '=' with '-'; a '.' stands for an
# underscore inside a value.
GATING_EXTRA   ?= test-status_seed-13 test-counter.clear_seed-14
GATING_SOURCES := $(shell python3 -c 'import json, os, sys; root = os.path.dirname(os.path.abspath(sys.argv[1])); design = json.load(open(sys.argv[1])); print(" ".join(os.path.join(root, name) for name in design["files"] + design["bench"]["files"]))' $(GATING_DESIGN) 2>/dev/null)
GATING_RUNS    := $(shell python3 -c 'import json, sys; print(" ".join(args.replace("+", "").replace(" ", "_").replace("=", "-") for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(GATING_DESIGN) 2>/dev/null) $(GATING_EXTRA)
GATING_ARGS     = $(subst .,_,$(subst _, ,$(subst -,=,$(patsubst %,+%,$(subst _,_+,$(1))))))
GATING_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                  $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: gate-check gate-check-fault

# ============================================================================
# Monitor and file lists
# ============================================================================

$(GATING_MONITOR): $(GATING_NETLIST) $(FLOW_ROOT)/scripts/gate_check.py
	mkdir -p $(GATING_DIR)
	$(GATING_SCRIPT) $(GATING_NETLIST) --gates '$(GATING_PATTERN)' --out $@

$(GATING_DIR)/files.f: $(GATING_MONITOR) $(GATING_TESTS)/open_clock_gate.sv $(GATING_DESIGN)
	@test -n "$(GATING_SOURCES)" || { echo "gate-check: no design files from $(GATING_DESIGN)"; exit 1; }
	printf '%s\n' $(GATING_SOURCES) $(GATING_TESTS)/open_clock_gate.sv $(GATING_MONITOR) \
	  $(foreach model,$(GATING_MODELS),-v $(model)) +define+FUNCTIONAL > $@

# The fault's monitor is a copy that defines GATE_CHECK_LATE itself.
$(GATING_DIR)/late/files.f: $(GATING_MONITOR) $(GATING_TESTS)/open_clock_gate.sv $(GATING_DESIGN)
	mkdir -p $(GATING_DIR)/late
	{ echo '`define GATE_CHECK_LATE'; cat $(GATING_MONITOR); } > $(GATING_DIR)/late/gcr_gate_check.sv
	printf '%s\n' $(GATING_SOURCES) $(GATING_TESTS)/open_clock_gate.sv $(GATING_DIR)/late/gcr_gate_check.sv \
	  $(foreach model,$(GATING_MODELS),-v $(model)) +define+FUNCTIONAL > $@

# ============================================================================
# Runs
# ============================================================================

$(GATING_DIR)/run_%.log: $(GATING_DIR)/files.f $(GATING_SOURCES)
	cd $(FLOW_ROOT) && $(SIM_EXE) sim -f $(GATING_DIR)/files.f --top $(BENCH_TOP) --top gcr_gate_check \
	  --threads 2 --seed 1 $(call GATING_ARGS,$*) +period_ns=6.25 > $@.part 2>&1; mv $@.part $@

$(GATING_DIR)/late/run_%.log: $(GATING_DIR)/late/files.f $(GATING_SOURCES)
	cd $(FLOW_ROOT) && $(SIM_EXE) sim -f $(GATING_DIR)/late/files.f --top $(BENCH_TOP) --top gcr_gate_check \
	  --threads 2 --seed 1 $(call GATING_ARGS,$*) +period_ns=6.25 > $@.part 2>&1; mv $@.part $@

# ============================================================================
# Verdicts
# ============================================================================

gate-check: $(foreach run,$(GATING_RUNS),$(GATING_DIR)/run_$(run).log)
	$(GATING_SCRIPT) --summarize $^ --groups $(GATING_MONITOR:.sv=.groups) > $(GATING_DIR)/gate_check.rpt; \
	  status=$$?; cat $(GATING_DIR)/gate_check.rpt; exit $$status

gate-check-fault: $(GATING_DIR)/late/run_test-workload_seed-1.log
	$(GATING_SCRIPT) --summarize $^ --groups $(GATING_MONITOR:.sv=.groups) --expect-changes \
	  > $(GATING_DIR)/gate_check_fault.rpt; status=$$?; cat $(GATING_DIR)/gate_check_fault.rpt; exit $$status
