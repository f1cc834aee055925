# ============================================================================
# eco_checks.mk : own checks of release 2.1 on its metal-only ECO
# ============================================================================

# The own checks of release 2.0 run again on the ECO's layout, netlist and
# sign-off run, with folders of their own, beside the checks that only the
# change has: the counter-clear run, the register file's counter bench and
# the gate check on the patched RTL.

ECO_CONFIG      := signoff/lufira_gcr_2_1.toml
ECO_SIGNOFF     := signoff run $(ECO_CONFIG)
ECO_SIGNOFF_RUN := $(FLOW_ROOT)/build/signoff/lufira_gcr_2_1
ECO_CHECK_DIR   := $(FLOW_ROOT)/build/checks_2_1

ECO_CHECK_VARS = \
	ORFS_RESULTS=$(METAL_RESULTS) \
	RTL_FILES="$(ECO_RTL_FILES)" \
	EQ_STAGES=$(ECO_SYNTH)/stages \
	EQ_NETLIST=$(ECO_NETLIST) \
	SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
	OWN_DIR=$(FLOW_ROOT)/build/own_2_1 \
	CHECK_DIR=$(ECO_CHECK_DIR) \
	EQ_DIR=$(ECO_CHECK_DIR)/equivalence \
	GATE_DIR=$(FLOW_ROOT)/build/gate_2_1 \
	POWER_DIR=$(FLOW_ROOT)/build/power_2_1 \
	POWER_REPORT=$(ECO_SIGNOFF_RUN)/power/instances.tsv \
	POWER_FIGURES=$(ECO_SIGNOFF_RUN)/report.json

.PHONY: eco-bench eco-equivalence eco-equivalence-fault eco-check-floorplan eco-check-flow eco-own-checks eco-gate-check eco-checks

# The ECO configuration's lock, design and bench, for CI.
eco-bench: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/bench_2_1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Two steps: the ECO's routed netlist against the patched RTL's synthesized
# netlist, and that netlist against the patched RTL with its synthesis
# hints. The routed netlist against the RTL directly, with the release's
# hints, left 12 compare points undecided in the checker's 1,800 s (run E2).
eco-equivalence: $(METAL_RESULTS)/6_final.gds $(ECO_DESIGN) $(ECO_NETLIST)
	$(MAKE) --no-print-directory equivalence-gates EQG_GOLDEN=$(ECO_NETLIST) EQ_NETLIST=$(METAL_RESULTS)/6_final.v \
	  EQG_DIR=$(ECO_CHECK_DIR)/eqcheck_gates
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
	  EQ_STAGES=$(ECO_SYNTH)/stages EQ_DIR=$(ECO_CHECK_DIR)/eqcheck

# Release 2.0's routed netlist, which lacks the change, must differ from the
# patched RTL's synthesized netlist.
eco-equivalence-fault: $(ECO_NETLIST)
	@mkdir -p $(ECO_CHECK_DIR)
	@if $(MAKE) --no-print-directory equivalence-gates EQG_GOLDEN=$(ECO_NETLIST) EQ_NETLIST=$(ECO_BASE)/6_final.v \
	    EQG_DIR=$(ECO_CHECK_DIR)/eqcheck_gates_fault > $(ECO_CHECK_DIR)/eqcheck_gates_fault.log 2>&1; then \
	  echo "MISSED  eco-equivalence fault: release 2.0's netlist compares equal"; exit 1; \
	fi; grep -q "Verdict: NOT-EQUIVALENT" $(ECO_CHECK_DIR)/eqcheck_gates_fault/run.log \
	  || { tail -5 $(ECO_CHECK_DIR)/eqcheck_gates_fault.log; echo "MISSED  eco-equivalence fault: no verdict"; exit 1; }; \
	echo "caught  eco-equivalence fault: $$(grep -h -m1 'Verdict' $(ECO_CHECK_DIR)/eqcheck_gates_fault/run.log | cut -c1-120)"

# ----------------------------------------------------------------------------
# Floorplan and flow
# ----------------------------------------------------------------------------

# The ECO's placement against the release's floorplan. The check reads a
# placed design, so the routed DEF goes in without its signal wires.
eco-check-floorplan: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(ECO_CHECK_DIR)
	$(MAKE) --no-print-directory $(ECO_BASE)/2_floorplan.def
	python3 scripts/placed_def.py $(METAL_RESULTS)/6_final.def $(ECO_CHECK_DIR)/placed.def
	CHECK_DEF=$(ECO_CHECK_DIR)/placed.def CHECK_FLOORPLAN_DEF=$(ECO_BASE)/2_floorplan.def \
	  CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk CHECK_SYNTH_AREA=$(SYNTH_DIR)/synth_area.txt \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) \
	  -no_splash scripts/check_floorplan.tcl > $(ECO_CHECK_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(ECO_CHECK_DIR)/floorplan.log; \
	  grep -qE "^FLOORPLAN (PASS|FAIL)" $(ECO_CHECK_DIR)/floorplan.log || exit 1; \
	  exit $$status

# Routed timing at both corners, and the ECO's routing stage in place of
# the flow's route metrics.
eco-check-flow: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(ECO_CHECK_DIR)
	for corner in slow fast; do \
	  TIMING_RESULTS=$(METAL_RESULTS) TIMING_CORNER=$$corner TIMING_WORK=$(ECO_CHECK_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	    $(STA) -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/final_timing.tcl \
	    > $(ECO_CHECK_DIR)/timing_$$corner.rpt 2>&1; \
	done
	python3 scripts/check_flow.py --results $(METAL_RESULTS) --logs $(METAL_LOGS) --reports $(METAL_REPORTS) \
	  --eco-route-logs $(METAL_LOGS)/metal_2_route.log \
	  --eco-drc $(METAL_REPORTS)/metal_2_route_drc.rpt \
	  --timing slow $(ECO_CHECK_DIR)/timing_slow.rpt --timing fast $(ECO_CHECK_DIR)/timing_fast.rpt

# ----------------------------------------------------------------------------
# Gate-level, electrical, clock, power and equivalence checks
# ----------------------------------------------------------------------------

# Scan flush, four-state reset, EM, enable nets and unit gates, clock tree
# and power by unit. EM, enable nets and power read the ECO's sign-off run.
eco-own-checks: $(METAL_RESULTS)/6_final.gds
	status=0; \
	for target in gate-checks own-checks power-units power-units-fault; do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$target || { echo "$$target on the ECO: FAIL"; status=1; }; \
	done; exit $$status

# The unit gates on the patched RTL, over the release's runs, the status run
# and the counter-clear run.
eco-gate-check: $(ECO_DESIGN) $(ECO_NETLIST)
	$(MAKE) --no-print-directory gate-check gate-check-fault GATING_DESIGN=$(ECO_SRC)/design.json \
	  GATING_NETLIST=$(ECO_NETLIST) GATING_DIR=$(FLOW_ROOT)/build/gating_2_1 \
	  GATING_EXTRA="test-status_seed-13 test-counter.clear_seed-14"

# Every own check of release 2.1, each run even where an earlier one failed.
eco-checks:
	status=0; \
	for target in counter-clear counter-clear-fault eco-reg-file-counters eco-gate-check \
	              eco-check-floorplan eco-check-flow eco-own-checks eco-equivalence eco-equivalence-fault \
	              clear-timing; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Timing of the changed paths
# ----------------------------------------------------------------------------

# Worst setup and hold slack at the error counters and at bus_rdata[8] and
# [9], at both corners, from each release's sign-off netlist and extraction,
# for the ECO's run record. A group that the timer can't find fails.
CLEAR_RUNS   ?= 2.0:$(FLOW_ROOT)/build/signoff/lufira_gcr 2.1:$(ECO_SIGNOFF_RUN)
CLEAR_REPORT := $(ECO_CHECK_DIR)/clear_paths.txt

.PHONY: clear-timing

clear-timing:
	mkdir -p $(ECO_CHECK_DIR)
	rm -f $(CLEAR_REPORT)
	status=0; for entry in $(CLEAR_RUNS); do \
	  label=$${entry%%:*}; run=$${entry#*:}; \
	  for corner in slow fast; do \
	    case $$corner in slow) scene=slow_1p08V_125C ;; fast) scene=fast_1p32V_m40C ;; esac; \
	    part=$(ECO_CHECK_DIR)/clear_$${label}_$$corner.txt; \
	    CLEAR_NETLIST=$$run/layout/final.v CLEAR_SPEF=$$run/parasitics/$$scene.spef CLEAR_CORNER=$$corner \
	      CLEAR_REPORT=$$part CLEAR_LABEL=$$label FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	      $(STA) -no_init -no_splash -threads 2 -exit $(FLOW_ROOT)/scripts/clear_paths.tcl > $${part%.txt}.log 2>&1 \
	      || { echo "clear-timing: release $$label at $$corner failed"; tail -3 $${part%.txt}.log; status=1; }; \
	    test -f $$part && { test -f $(CLEAR_REPORT) || head -1 $$part > $(CLEAR_REPORT); tail -n +2 $$part >> $(CLEAR_REPORT); }; \
	  done; \
	done; cat $(CLEAR_REPORT); exit $$status
