# ============================================================================
# eco_checks.mk : the release's own checks on the release 1.1 layout
# ============================================================================

# The own checks of release 1.0 run again on the ECO's layout, netlist and
# sign-off run, with folders of their own. The frozen exceptions and the
# status run (tools/eco.mk) are checked beside them.

ECO_CONFIG      := signoff/lufira_gcr_1_1.toml
ECO_SIGNOFF     := signoff run $(ECO_CONFIG)
ECO_SIGNOFF_RUN := $(FLOW_ROOT)/build/signoff/lufira_gcr_1_1
ECO_CHECK_DIR   := $(FLOW_ROOT)/build/checks_1_1

ECO_CHECK_VARS = \
	ORFS_RESULTS=$(ECO_RESULTS) \
	RTL_FILES="$(ECO_RTL_FILES)" \
	EQ_STAGES=$(ECO_SYNTH)/stages \
	EQ_NETLIST=$(ECO_NETLIST) \
	SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
	OWN_DIR=$(FLOW_ROOT)/build/own_1_1 \
	CHECK_DIR=$(ECO_CHECK_DIR) \
	EQ_DIR=$(ECO_CHECK_DIR)/equivalence \
	GATE_DIR=$(FLOW_ROOT)/build/gate_1_1 \
	POWER_DIR=$(FLOW_ROOT)/build/power_1_1 \
	POWER_REPORT=$(ECO_SIGNOFF_RUN)/power/instances.tsv \
	POWER_FIGURES=$(ECO_SIGNOFF_RUN)/report.json

.PHONY: eco-bench eco-check-floorplan eco-check-flow eco-own-checks eco-frozen-except eco-frozen-except-fault eco-checks

# The ECO configuration's lock, design and bench, for CI.
eco-bench: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/bench_1_1

# ----------------------------------------------------------------------------
# Floorplan and flow
# ----------------------------------------------------------------------------

# The ECO's placement against the release's floorplan. The check reads a
# placed design, so the routed DEF goes in without its signal wires.
eco-check-floorplan: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/placed_def.py $(ECO_RESULTS)/6_final.def $(ECO_CHECK_DIR)/placed.def
	CHECK_DEF=$(ECO_CHECK_DIR)/placed.def CHECK_FLOORPLAN_DEF=$(ECO_BASE)/2_floorplan.def \
	  CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk CHECK_SYNTH_AREA=$(ECO_SYNTH)/synth_area.txt \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) \
	  -no_splash scripts/check_floorplan.tcl > $(ECO_CHECK_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(ECO_CHECK_DIR)/floorplan.log; \
	  grep -qE "^FLOORPLAN (PASS|FAIL)" $(ECO_CHECK_DIR)/floorplan.log || exit 1; \
	  exit $$status

# Routed timing at both corners, and the ECO's routing stages in place of
# the flow's route metrics.
eco-check-flow: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_CHECK_DIR)
	for corner in slow fast; do \
	  TIMING_RESULTS=$(ECO_RESULTS) TIMING_CORNER=$$corner TIMING_WORK=$(ECO_CHECK_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	    $(STA) -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/final_timing.tcl \
	    > $(ECO_CHECK_DIR)/timing_$$corner.rpt 2>&1; \
	done
	python3 scripts/check_flow.py --results $(ECO_RESULTS) --logs $(ECO_LOGS) --reports $(ECO_REPORTS) \
	  --eco-route-logs $(ECO_LOGS)/eco_3_route.log $(ECO_LOGS)/eco_5_route.log \
	  --eco-drc $(ECO_REPORTS)/eco_5_route_drc.rpt \
	  --timing slow $(ECO_CHECK_DIR)/timing_slow.rpt --timing fast $(ECO_CHECK_DIR)/timing_fast.rpt

# ----------------------------------------------------------------------------
# Gate-level, electrical, clock, power and equivalence checks
# ----------------------------------------------------------------------------

# Scan flush, four-state reset, EM, enable and broadcast nets, clock tree,
# power by unit, and equivalence. EM and power read the ECO's sign-off run.
# The equivalence tool proves the patched RTL's netlist (files.synth) equal
# to the patched RTL, and the sign-off run's equiv check proves the ECO's
# routed netlist equal to that netlist. Compared with the RTL directly, the
# routed netlist left 12 points undecided in the tool's 1800 s (its hints
# describe the resynthesized netlist, not the release netlist that the ECO
# changed), so the proof is made in these two steps.
eco-own-checks: $(ECO_RESULTS)/6_final.gds
	status=0; \
	for target in gate-checks own-checks power-units power-units-fault equivalence; do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$target || { echo "$$target on the ECO: FAIL"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------------

ECO_EXCEPT = python3 $(FLOW_ROOT)/eco/frozen_except.py --patch $(ECO_DIR)/patch.json \
	--removed $(ECO_REPORTS)/eco_1_patch.txt

eco-frozen-except: $(ECO_RESULTS)/eco_1_patch.odb
	$(ECO_EXCEPT) --config $(ECO_CONFIG)

# A copy of the configuration with one exception dropped must fail.
eco-frozen-except-fault: $(ECO_RESULTS)/eco_1_patch.odb
	mkdir -p $(ECO_CHECK_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); print(re.sub(r"(except = \[\s*)\"[^\"]+\",\s*", r"\1", text, count=1), end="")' \
	  $(ECO_CONFIG) > $(ECO_CHECK_DIR)/frozen_fault.toml
	if $(ECO_EXCEPT) --config $(ECO_CHECK_DIR)/frozen_fault.toml > $(ECO_CHECK_DIR)/frozen_fault.log 2>&1; then \
	  cat $(ECO_CHECK_DIR)/frozen_fault.log; echo "MISSED  frozen exception fault"; exit 1; \
	fi; \
	grep -q "^frozen-except: FAIL" $(ECO_CHECK_DIR)/frozen_fault.log \
	  && echo "caught  frozen exception fault: $$(cut -c1-120 $(ECO_CHECK_DIR)/frozen_fault.log)"

# Every own check of release 1.1, each run even where an earlier one failed.
eco-checks:
	status=0; \
	for target in eco-frozen-except eco-frozen-except-fault status-eco status-eco-fault \
	              eco-check-floorplan eco-check-flow eco-own-checks; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; exit $$status
