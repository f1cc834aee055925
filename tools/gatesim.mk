# ============================================================================
# gatesim.mk : gate-level scan flush and reset runs in Poppy
# ============================================================================

SIM_EXE      ?= poppy
SIM_THREADS  ?= 4
GATE_DIR     := $(FLOW_ROOT)/build/gate
GATE_NETLIST ?= $(ORFS_RESULTS)/6_final.v
GATE_SEED    ?= 1
GATE_TESTS   := $(FLOW_ROOT)/tests/gate
GATE_TOOL    := python3 $(GATE_TESTS)/gate_netlist.py

CELL_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS  := $(CELL_VIEWS)/sg13g2_stdcell.v \
                $(CELL_VIEWS)/sg13g2_udp.v \
                $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: gate-checks gate-netlist-present scan-flush scan-flush-fault reset-x-rtl reset-x-gate reset-x-fault

# ============================================================================
# Simulator call
# ============================================================================

# The cell and SRAM models are read as libraries, the SRAMs in their
# functional view, and specify blocks are off, so the netlist runs in zero
# delay from X. Each run has a folder of its own, because the simulator finds
# an include in its working folder before any -I path.
# $(1) run folder, $(2) testbench top, $(3) design and testbench files.
define gate_sim
	mkdir -p $(1)
	printf '%s\n' $(3) $(foreach model,$(GATE_MODELS),-v $(model)) +define+FUNCTIONAL -I $(1) > $(1)/files.f
	cd $(1) && { $(SIM_EXE) sim -f files.f --top $(2) -nospecify --threads $(SIM_THREADS) \
	  --seed $(GATE_SEED) +seed=$(GATE_SEED) > sim.log 2>&1; echo $$? > sim.status; }
endef

# A run passes on exit 0 with its pass line last. $(1) run folder, $(2) pass line.
define gate_expect_pass
	@test "$$(cat $(1)/sim.status)" = 0 && tail -1 $(1)/sim.log | grep -qx "$(2)" \
	  || { tail -20 $(1)/sim.log; echo "$(notdir $(1)): FAIL (exit $$(cat $(1)/sim.status))"; exit 1; }
endef

# A run on a faulty copy must exit non-zero and name the fault in its log.
# $(1) run folder, $(2) text of the expected failure.
define gate_expect_fail
	@if [ "$$(cat $(1)/sim.status)" != 0 ] && grep -q "$(2)" $(1)/sim.log; then \
	  echo "caught  $(notdir $(1)): $$(grep -m1 -o "$(2).*" $(1)/sim.log | cut -c1-110) ($$(tail -1 $(1)/sim.log))"; \
	else \
	  tail -20 $(1)/sim.log; echo "MISSED  $(notdir $(1)) (exit $$(cat $(1)/sim.status))"; exit 1; \
	fi
endef

gate-netlist-present:
	@test -f $(GATE_NETLIST) || { echo "gate: no netlist $(GATE_NETLIST) (run make final)"; exit 1; }

# ============================================================================
# Scan flush
# ============================================================================

scan-flush: gate-netlist-present
	rm -rf $(GATE_DIR)/scan_flush
	mkdir -p $(GATE_DIR)/scan_flush
	$(GATE_TOOL) chains $(abspath $(GATE_NETLIST)) --include $(GATE_DIR)/scan_flush/scan_chains.svh \
	  > $(GATE_DIR)/scan_flush/chains.log 2>&1 || { cat $(GATE_DIR)/scan_flush/chains.log; exit 1; }
	@tail -3 $(GATE_DIR)/scan_flush/chains.log
	$(call gate_sim,$(GATE_DIR)/scan_flush,scan_flush_tb,$(GATE_TESTS)/scan_flush_tb.sv $(abspath $(GATE_NETLIST)))
	@grep -E "^chain|^unknown|^SCAN FLUSH" $(GATE_DIR)/scan_flush/sim.log || true
	$(call gate_expect_pass,$(GATE_DIR)/scan_flush,SCAN FLUSH PASS)

# The copy with chain 3 cut is flushed with the chain lengths of the good
# netlist. The chain walk must also reject that copy, and one in which a
# synchronizer's first stage has been moved to the end of its chain.
scan-flush-fault: gate-netlist-present
	rm -rf $(GATE_DIR)/faults/scan
	mkdir -p $(GATE_DIR)/faults/scan
	$(GATE_TOOL) chains $(abspath $(GATE_NETLIST)) --include $(GATE_DIR)/faults/scan/chain_cut/scan_chains.svh \
	  > $(GATE_DIR)/faults/scan/chains_good.log 2>&1 || { cat $(GATE_DIR)/faults/scan/chains_good.log; exit 1; }
	$(GATE_TOOL) cut-chain $(abspath $(GATE_NETLIST)) $(GATE_DIR)/faults/scan/chain_cut.v --chain 3
	$(call gate_sim,$(GATE_DIR)/faults/scan/chain_cut,scan_flush_tb,$(GATE_TESTS)/scan_flush_tb.sv $(GATE_DIR)/faults/scan/chain_cut.v)
	$(call gate_expect_fail,$(GATE_DIR)/faults/scan/chain_cut,^chain  3 .*FAIL)
	@! $(GATE_TOOL) chains $(GATE_DIR)/faults/scan/chain_cut.v > $(GATE_DIR)/faults/scan/chains_cut.log 2>&1 \
	  && grep -q "^FAIL chain 3:" $(GATE_DIR)/faults/scan/chains_cut.log \
	  && echo "caught  chain walk, cut: $$(grep -m1 '^FAIL chain 3:' $(GATE_DIR)/faults/scan/chains_cut.log)" \
	  || { cat $(GATE_DIR)/faults/scan/chains_cut.log; echo "MISSED  chain walk, cut"; exit 1; }
	$(GATE_TOOL) end-on-sync $(abspath $(GATE_NETLIST)) $(GATE_DIR)/faults/scan/end_on_sync.v
	@! $(GATE_TOOL) chains $(GATE_DIR)/faults/scan/end_on_sync.v > $(GATE_DIR)/faults/scan/chains_sync.log 2>&1 \
	  && grep -q "ends on the synchronizer first stage" $(GATE_DIR)/faults/scan/chains_sync.log \
	  && echo "caught  chain walk, end on sync: $$(grep -m1 'synchronizer first stage' $(GATE_DIR)/faults/scan/chains_sync.log)" \
	  || { cat $(GATE_DIR)/faults/scan/chains_sync.log; echo "MISSED  chain walk, end on sync"; exit 1; }

# ============================================================================
# Four-state reset
# ============================================================================

reset-x-rtl:
	rm -rf $(GATE_DIR)/reset_x_rtl
	@test -n "$(RTL_FILES)" || { echo "reset-x-rtl: no RTL files from $(DESIGN_JSON)"; exit 1; }
	$(call gate_sim,$(GATE_DIR)/reset_x_rtl,reset_x_tb,$(GATE_TESTS)/reset_x_tb.sv $(RTL_FILES))
	@grep -A11 "^before reset" $(GATE_DIR)/reset_x_rtl/sim.log || true
	$(call gate_expect_pass,$(GATE_DIR)/reset_x_rtl,RESET X PASS)

reset-x-gate: gate-netlist-present
	rm -rf $(GATE_DIR)/reset_x_gate
	$(call gate_sim,$(GATE_DIR)/reset_x_gate,reset_x_tb,$(GATE_TESTS)/reset_x_tb.sv $(abspath $(GATE_NETLIST)))
	@grep -A11 "^before reset" $(GATE_DIR)/reset_x_gate/sim.log || true
	$(call gate_expect_pass,$(GATE_DIR)/reset_x_gate,RESET X PASS)

# The core_clk edges during reset load an unreset video_valid flop from its
# cleared neighbour, so that fault is seen only by the check made before the
# first clock edge. The copy in which the flop also holds its own value, and
# the one with an unreset request level in the register port, keep X through
# the reset and are seen after the release.
reset-x-fault: gate-netlist-present
	rm -rf $(GATE_DIR)/faults/reset
	mkdir -p $(GATE_DIR)/faults/reset
	$(GATE_TOOL) tie-reset $(abspath $(GATE_NETLIST)) $(GATE_DIR)/faults/reset/video_valid.v --drives video_valid
	$(call gate_sim,$(GATE_DIR)/faults/reset/video_valid,reset_x_tb,$(GATE_TESTS)/reset_x_tb.sv $(GATE_DIR)/faults/reset/video_valid.v)
	$(call gate_expect_fail,$(GATE_DIR)/faults/reset/video_valid,video outputs are not 0 during reset)
	$(GATE_TOOL) tie-reset $(abspath $(GATE_NETLIST)) $(GATE_DIR)/faults/reset/video_valid_hold.v --drives video_valid --hold
	$(call gate_sim,$(GATE_DIR)/faults/reset/video_valid_hold,reset_x_tb,$(GATE_TESTS)/reset_x_tb.sv $(GATE_DIR)/faults/reset/video_valid_hold.v)
	$(call gate_expect_fail,$(GATE_DIR)/faults/reset/video_valid_hold,video_valid is unknown after reset)
	$(GATE_TOOL) tie-reset $(abspath $(GATE_NETLIST)) $(GATE_DIR)/faults/reset/request_level.v --flop u_reg_port.req_level_q
	$(call gate_sim,$(GATE_DIR)/faults/reset/request_level,reset_x_tb,$(GATE_TESTS)/reset_x_tb.sv $(GATE_DIR)/faults/reset/request_level.v)
	$(call gate_expect_fail,$(GATE_DIR)/faults/reset/request_level,reg_ack is unknown after reset)

# ============================================================================
# All
# ============================================================================

gate-checks: scan-flush scan-flush-fault reset-x-rtl reset-x-gate reset-x-fault
