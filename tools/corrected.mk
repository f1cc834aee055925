# ============================================================================
# corrected.mk : testbench runs of the rules corrected in release 4.2
# ============================================================================

# Each run checks one corrected rule at the ports. It must pass on the RTL
# and on the routed netlist, and fail on release 4.0's RTL, which breaks the
# rule; the last target shows that each run can fail.
CORRECTED_DIR     ?= $(FLOW_ROOT)/build/corrected
CORRECTED_NETLIST ?= $(ORFS_RESULTS)/6_final.v
CORRECTED_BENCH   := $(FLOW_ROOT)/model/gcr_model.sv $(FLOW_ROOT)/tb/gcr_tb_pkg.sv $(FLOW_ROOT)/tb/lufira_gcr_tb.sv
CORRECTED_OLD     ?= ffeab07

# name, then plusargs with ',' for a space; runs that need another TAPS are
# listed apart, since the routed netlist has the delivered TAPS alone
CORRECTED_RUNS := \
  est_clear_a:+test=est_clear_a,+seed=21 \
  est_clear_b:+test=est_clear_b,+seed=21 \
  est_clear_c:+test=est_clear_c,+seed=21 \
  flywheel_width:+test=flywheel_width,+seed=22 \
  flywheel_broad:+test=flywheel_broad,+seed=22 \
  flywheel_grid:+test=flywheel_grid,+seed=22 \
  flywheel_echo:+test=flywheel_echo,+seed=22 \
  sel_edge_1:+test=sel_edge,+case=1,+seed=23 \
  sel_edge_2:+test=sel_edge,+case=2,+seed=23 \
  sel_edge_3:+test=sel_edge,+case=3,+seed=23 \
  sel_edge_4:+test=sel_edge,+case=4,+seed=23 \
  sel_slope_1:+test=sel_slope,+case=1,+seed=23 \
  sel_slope_2:+test=sel_slope,+case=2,+seed=23 \
  reset_transfer:+test=reset_transfer,+seed=21
CORRECTED_RUNS_TAPS := \
  sel_near:+test=sel_near,+seed=23,-G,TAPS=4,+define+GCR_TB_SET_TAPS

CORRECTED_PERIOD ?= 6.25

.PHONY: corrected corrected-rtl corrected-netlist corrected-release-4-0

corrected: corrected-rtl corrected-netlist

# One shell loop over the runs: $(1) folder of the runs, $(2) design files,
# $(3) runs, $(4) 0 where every run must pass, 1 where every run must fail.
# Each run has a folder of its own, in which the case files are found as
# from the project's root.
define corrected_loop
	@status=0; for run in $(3); do \
	  name=$${run%%:*}; args=$$(echo "$${run#*:}" | tr , ' '); dir=$(1)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; ln -s $(FLOW_ROOT)/tests $$dir/tests; \
	  printf '%s\n' $(2) $(CORRECTED_BENCH) $(foreach model,$(GATE_MODELS),-v $(model)) +define+FUNCTIONAL -I $$dir > $$dir/files.f; \
	  ( cd $$dir && $(SIM_EXE) sim -f files.f --top lufira_gcr_tb -nospecify --threads $(SIM_THREADS) \
	    --seed 1 $$args +period_ns=$(CORRECTED_PERIOD) > sim.log 2>&1 ); code=$$?; \
	  if [ $(4) = 0 ] && [ $$code = 0 ] && tail -1 $$dir/sim.log | grep -qx "BENCH PASS"; then \
	    echo "pass    $$name"; \
	  elif [ $(4) = 1 ] && [ $$code != 0 ] && grep -q "BENCH FAIL" $$dir/sim.log; then \
	    echo "caught  $$name: $$(grep -m1 -o 'BENCH FAIL.*' $$dir/sim.log | cut -c1-150)"; \
	  else \
	    tail -5 $$dir/sim.log; echo "MISSED  $$name (exit $$code)"; status=1; \
	  fi; \
	done; exit $$status
endef

corrected-rtl:
	@test -n "$(RTL_FILES)" || { echo "corrected-rtl: no RTL files from $(DESIGN_JSON)"; exit 1; }
	$(call corrected_loop,$(CORRECTED_DIR)/rtl,$(RTL_FILES),$(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS),0)
	@echo "corrected-rtl: $(words $(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS)) runs PASS on the RTL"

corrected-netlist:
	@test -f $(CORRECTED_NETLIST) || { echo "corrected-netlist: no routed netlist $(CORRECTED_NETLIST) (run make final)"; exit 1; }
	$(call corrected_loop,$(CORRECTED_DIR)/netlist,$(CORRECTED_NETLIST),$(CORRECTED_RUNS),0)
	@echo "corrected-netlist: $(words $(CORRECTED_RUNS)) runs PASS on the routed netlist; $(words $(CORRECTED_RUNS_TAPS)) run with another TAPS runs on the RTL alone"

# Release 4.0's RTL from the repository's history, with today's testbench
# and model: every run must fail.
CORRECTED_OLD_RTL = $(CORRECTED_DIR)/release_4_0/rtl

corrected-release-4-0:
	@test -n "$(RTL_FILES)" || { echo "corrected-release-4-0: no RTL files from $(DESIGN_JSON)"; exit 1; }
	rm -rf $(CORRECTED_OLD_RTL)
	mkdir -p $(CORRECTED_OLD_RTL)
	cd $(FLOW_ROOT) && for file in $(notdir $(RTL_FILES)); do \
	  git show $(CORRECTED_OLD):rtl/$$file > $(CORRECTED_OLD_RTL)/$$file || exit 1; done
	$(call corrected_loop,$(CORRECTED_DIR)/release_4_0,$(addprefix $(CORRECTED_OLD_RTL)/,$(notdir $(RTL_FILES))),$(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS),1)
	@echo "corrected-release-4-0: $(words $(CORRECTED_RUNS) $(CORRECTED_RUNS_TAPS)) runs FAIL on release 4.0's RTL"
