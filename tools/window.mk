# ============================================================================
# window.mk : workload run with the activity monitor, and its shares
# ============================================================================

WINDOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_ROOT     ?= $(WINDOW_ROOT)
DESIGN_JSON   ?= $(FLOW_ROOT)/design.json
PDK_ROOT      ?= /opt/pdk
SIM_EXE       ?= poppy
SIM_THREADS   ?= 4

WINDOW_DIR    ?= $(FLOW_ROOT)/build/power/window
WINDOW_TESTS  := $(FLOW_ROOT)/tests/power
WINDOW_LOG    := $(WINDOW_DIR)/workload.log
WINDOW_SHARES := python3 $(WINDOW_TESTS)/window_shares.py
WINDOW_FAULTS := $(WINDOW_DIR)/faults

.PHONY: window-shares window-shares-fault

# ============================================================================
# Workload run
# ============================================================================

# Design, reference model and bench from design.json, then the monitor as a
# second top, and the kit's cell and SRAM models as libraries.
WINDOW_SOURCES := $(shell python3 -c 'import json, os, sys; root = os.path.dirname(os.path.abspath(sys.argv[1])); design = json.load(open(sys.argv[1])); print(" ".join(os.path.join(root, name) for name in design["files"] + design["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)

WINDOW_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
WINDOW_SRAMS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
WINDOW_MODELS ?= $(WINDOW_CELLS)/sg13g2_stdcell.v \
                 $(WINDOW_CELLS)/sg13g2_udp.v \
                 $(WINDOW_SRAMS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                 $(WINDOW_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(WINDOW_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(WINDOW_DIR)/files.f: $(DESIGN_JSON) $(WINDOW_TESTS)/window_monitor.sv
	@test -n "$(WINDOW_SOURCES)" || { echo "window: no design files from $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(WINDOW_DIR)
	printf '%s\n' $(WINDOW_SOURCES) $(WINDOW_TESTS)/window_monitor.sv \
	  $(foreach model,$(WINDOW_MODELS),-v $(model)) +define+FUNCTIONAL > $@

# The run is the bench's workload run as sign-off makes it, with the monitor
# beside the bench. The monitor prints after the bench's last line.
$(WINDOW_LOG): $(WINDOW_DIR)/files.f $(WINDOW_SOURCES)
	cd $(FLOW_ROOT) && $(SIM_EXE) sim -f $(WINDOW_DIR)/files.f --top lufira_gcr_tb --top gcr_window_monitor \
	  --threads $(SIM_THREADS) --seed 1 +test=workload +seed=1 +period_ns=6.25 > $@.part 2>&1 \
	  || { tail -20 $@.part; echo "window: workload run failed"; exit 1; }
	mv $@.part $@

# ============================================================================
# Shares
# ============================================================================

window-shares: $(WINDOW_LOG)
	$(WINDOW_SHARES) $(WINDOW_LOG) > $(WINDOW_DIR)/shares.txt; status=$$?; \
	  cat $(WINDOW_DIR)/shares.txt; exit $$status

# ============================================================================
# Fault cases
# ============================================================================

# The script must reject each damaged copy of the log with the given text.
# $(1) case name, $(2) expected text.
define window_fault
	$(WINDOW_SHARES) $(WINDOW_FAULTS)/$(1).log > $(WINDOW_FAULTS)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "$(2)" $(WINDOW_FAULTS)/$(1).out; then \
	  echo "caught  $(1): $$(grep -m1 -F "$(2)" $(WINDOW_FAULTS)/$(1).out)"; \
	else \
	  tail -5 $(WINDOW_FAULTS)/$(1).out; echo "MISSED  $(1) (exit $$status)"; exit 1; \
	fi
endef

window-shares-fault: $(WINDOW_LOG)
	mkdir -p $(WINDOW_FAULTS)
	awk '$$1 == "MONITOR" && $$3 == "sel.state.search" { $$5 += 1 } { print }' $(WINDOW_LOG) > $(WINDOW_FAULTS)/state_count.log
	awk '$$1 == "FIGURE" && $$2 == "steady_from_ns" { from = $$3 } \
	     $$1 == "FIGURE" && $$2 == "steady_to_ns" { $$3 = from } { print }' $(WINDOW_LOG) > $(WINDOW_FAULTS)/empty_window.log
	grep -v '^FIGURE steady_to_ns' $(WINDOW_LOG) > $(WINDOW_FAULTS)/no_figure.log
	sed 's/^\(MONITOR count ch1.lms.near_step window [0-9]*\) run/\1 total/' $(WINDOW_LOG) > $(WINDOW_FAULTS)/bad_line.log
	@$(call window_fault,state_count,WINDOW FAIL: selector states sum to)
	@$(call window_fault,empty_window,T2 <= T1)
	@$(call window_fault,no_figure,WINDOW FAIL: no FIGURE steady_to_ns)
	@$(call window_fault,bad_line,monitor line not understood)
