# ============================================================================
# Makefile : build, test and sign-off targets of lufira_gcr
# ============================================================================

FLOW_ROOT := $(CURDIR)
CONFIG    := signoff/lufira_gcr.toml
SIGNOFF   := signoff run $(CONFIG)
JOBS      ?= 8

include flow/Makefile.flow
include tools/sim.mk
include tools/def.mk
include tools/equivalence.mk
include tools/views.mk
include scripts/liberty.mk
include tools/gatesim.mk
include tools/performance.mk
include scripts/checks.mk
include scripts/formal.mk
include tools/window.mk
include scripts/power.mk
include scripts/listed.mk
include scripts/performance.mk
include tools/eco.mk
include tools/gating.mk
include scripts/eco_checks.mk

.PHONY: all bench function mutants coverage early check-floorplan check-floorplan-faults check-flow check-flow-faults ci signoff performance-listed clean

all: final

# ============================================================================
# Function
# ============================================================================

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage -j $(JOBS)

function:
	$(SIGNOFF) --only coverage,mutants --out build/signoff/function -j $(JOBS)

# ============================================================================
# Layout checks
# ============================================================================

early: place
	$(MAKE) --no-print-directory $(ORFS_RESULTS)/3_place.def
	$(SIGNOFF) --early $(ORFS_RESULTS)/3_place.def --out build/signoff/early

CHECK_DIR   := $(FLOW_ROOT)/build/checks
CHECK_ENV    = CHECK_FLOORPLAN_DEF=$(ORFS_RESULTS)/2_floorplan.def CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk \
               CHECK_SYNTH_AREA=$(SYNTH_DIR)/synth_area.txt \
               FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
OPENROAD    ?= openroad
STA         ?= sta

check-floorplan: place
	$(MAKE) --no-print-directory $(ORFS_RESULTS)/2_floorplan.def $(ORFS_RESULTS)/3_place.def
	mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) CHECK_DEF=$(ORFS_RESULTS)/3_place.def $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) \
	  -no_splash scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(CHECK_DIR)/floorplan.log; \
	  grep -qE "^FLOORPLAN (PASS|FAIL)" $(CHECK_DIR)/floorplan.log || exit 1; \
	  test $$status -eq 0 && exit 0; \
	  for item in $$(awk '$$1 == "FAIL" {print $$2}' $(CHECK_DIR)/floorplan.log); do \
	    grep -q "^floorplan-$$item " signoff/pending || { echo "floorplan-$$item is not in signoff/pending"; exit 1; }; \
	    echo "floorplan-$$item: listed in signoff/pending"; \
	  done

# Damaged copies of the placed DEF, each of which the check must fail.
check-floorplan-faults:
	$(MAKE) --no-print-directory $(ORFS_RESULTS)/2_floorplan.def $(ORFS_RESULTS)/3_place.def
	python3 tests/floorplan/make_bad_defs.py $(ORFS_RESULTS)/3_place.def $(CHECK_DIR)/floorplan_faults
	$(CHECK_ENV) tests/floorplan/run_faults.sh $(CHECK_DIR)/floorplan_faults $(ORFS_RESULTS)/3_place.def

# Timing of the routed netlist at both corners, then the router's reports.
check-flow:
	mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	  TIMING_RESULTS=$(ORFS_RESULTS) TIMING_CORNER=$$corner TIMING_WORK=$(CHECK_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	    $(STA) -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/final_timing.tcl \
	    > $(CHECK_DIR)/timing_$$corner.rpt 2>&1; \
	done
	python3 scripts/check_flow.py --results $(ORFS_RESULTS) \
	  --logs $(ORFS_HOME)/logs/ihp-sg13g2/$(FLOW_TOP)/base \
	  --reports $(ORFS_HOME)/reports/ihp-sg13g2/$(FLOW_TOP)/base \
	  --timing slow $(CHECK_DIR)/timing_slow.rpt --timing fast $(CHECK_DIR)/timing_fast.rpt

# Damaged copies of the reports, after check-flow has written the timing.
check-flow-faults:
	tests/flow/run_faults.sh $(ORFS_HOME) $(ORFS_RESULTS) $(CHECK_DIR) $(CHECK_DIR)/flow_faults

# ============================================================================
# Sign-off
# ============================================================================

ci: bench function final check-flow check-floorplan early equivalence

# Release 1.0 from the frozen sources and release 1.1, its ECO, then each
# configuration's whole sign-off run and every own check on its layout. Each
# one runs even where an earlier one failed, and any failure fails the
# target. SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs;
# ECO_SIGNOFF_FLAGS, where given, replaces it for release 1.1.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff: final eco
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for target in check-floorplan check-flow gate-checks own-checks mutant-proof performance-listed \
	              views-check views-check-faults liberty-check liberty-check-fault \
	              window-shares power-units power-units-fault status-listed; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; \
	$(ECO_SIGNOFF) $(ECO_SIGNOFF_FLAGS) || status=1; \
	for target in eco-checks views-checks-1.1 views-lef-compare views-model-compare; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; \
	exit $$status

# The ghost runs, three side by side. A case that misses its figures
# passes here only while signoff/pending lists it as performance-N.
performance-listed:
	$(MAKE) --no-print-directory -k -j3 performance; \
	  for case in $(PERF_CASES); do \
	    tail -1 $(PERF_DIR)/ghost_$$case.log 2>/dev/null | grep -qx "BENCH PASS" && continue; \
	    grep -q "^BENCH FAIL: ghost case $$case: channel [01] \(residual\|settle\)" $(PERF_DIR)/ghost_$$case.log \
	      || { echo "performance-$$case: no figure miss in the log (crash or no run)"; exit 1; }; \
	    grep -q "^performance-$$case " signoff/pending || { echo "performance-$$case: FAIL, not in signoff/pending"; exit 1; }; \
	    echo "performance-$$case: FAIL, listed in signoff/pending"; \
	  done

clean:
	rm -rf build/flow build/signoff build/sim build/gate build/own build/views build/formal build/perf \
	  build/eco build/checks_1_1 build/own_1_1 build/gate_1_1 build/power_1_1 build/views_1_1

# Equivalence in CI: a failure or an undecided proof stands only while
# signoff/pending lists it.
equivalence-ci:
	$(MAKE) --no-print-directory equivalence || { grep -q "^equivalence " signoff/pending \
	  && echo "equivalence: listed in signoff/pending"; }

# ============================================================================
# Hand-off views
# ============================================================================

# make views writes release 1.1's views from the ECO's database, make
# views-1.0 release 1.0's from the release flow, each with its own checks.
VIEWS_1_0_DIR := $(FLOW_ROOT)/build/views
VIEWS_1_1_DIR := $(FLOW_ROOT)/build/views_1_1
VIEWS_1_1     = ORFS_RESULTS=$(ECO_RESULTS) VIEW_DIR=$(VIEWS_1_1_DIR) CONFIG=$(ECO_CONFIG)

.PHONY: views views-1.0 views-checks-1.1 views-lef-compare views-model-compare

views: eco
	$(MAKE) --no-print-directory view-set $(VIEWS_1_1)

views-1.0: final
	$(MAKE) --no-print-directory view-set

# The view checks and Liberty checks on release 1.1's views.
views-checks-1.1: views
	status=0; \
	for target in views-check views-check-faults liberty-check liberty-check-fault; do \
	  $(MAKE) --no-print-directory $$target $(VIEWS_1_1) || { echo "$$target on release 1.1: FAIL"; status=1; }; \
	done; exit $$status

# Pins and outline are frozen, so release 1.1's abstract must equal release
# 1.0's byte for byte, but for the generator's comment lines, which name the
# source files. A copy with one pin moved must differ.
views-lef-compare:
	$(MAKE) --no-print-directory $(VIEWS_1_0_DIR)/lufira_gcr.lef
	$(MAKE) --no-print-directory $(VIEWS_1_1_DIR)/lufira_gcr.lef $(VIEWS_1_1)
	grep -v '^#' $(VIEWS_1_0_DIR)/lufira_gcr.lef > $(VIEWS_1_1_DIR)/lef_1_0.body
	grep -v '^#' $(VIEWS_1_1_DIR)/lufira_gcr.lef > $(VIEWS_1_1_DIR)/lef_1_1.body
	cmp $(VIEWS_1_1_DIR)/lef_1_0.body $(VIEWS_1_1_DIR)/lef_1_1.body
	@echo "views-lef-compare: release 1.1's LEF equals release 1.0's, $$(wc -l < $(VIEWS_1_1_DIR)/lef_1_1.body) lines ($$(md5sum < $(VIEWS_1_1_DIR)/lef_1_1.body | cut -c1-32))"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); print(re.sub(r"(RECT\s+)(\d+\.?\d*)", lambda m: m.group(1) + str(round(float(m.group(2)) + 0.48, 3)), text, count=1), end="")' \
	  $(VIEWS_1_1_DIR)/lef_1_1.body > $(VIEWS_1_1_DIR)/lef_moved_pin.body
	@if cmp -s $(VIEWS_1_1_DIR)/lef_1_0.body $(VIEWS_1_1_DIR)/lef_moved_pin.body; then \
	  echo "MISSED  views-lef-compare fault: a moved pin compares equal"; exit 1; \
	fi; echo "caught  views-lef-compare fault: a LEF with one pin rectangle moved by 0.48 um differs"

# Timing models of both releases, table by table, for the integration notes.
# A copy of release 1.1's slow model with one pin renamed must fail.
views-model-compare:
	for corner in slow fast; do \
	  echo "$$corner corner:"; \
	  python3 scripts/compare_models.py $(VIEWS_1_0_DIR)/lufira_gcr_$$corner.lib $(VIEWS_1_1_DIR)/lufira_gcr_$$corner.lib || exit 1; \
	done
	sed 's/pin("video_valid")/pin("video_valid_renamed")/' $(VIEWS_1_1_DIR)/lufira_gcr_slow.lib > $(VIEWS_1_1_DIR)/renamed_pin_slow.lib
	@if python3 scripts/compare_models.py $(VIEWS_1_0_DIR)/lufira_gcr_slow.lib $(VIEWS_1_1_DIR)/renamed_pin_slow.lib \
	    > $(VIEWS_1_1_DIR)/renamed_pin.log; then \
	  echo "MISSED  views-model-compare fault: a renamed pin compares"; exit 1; \
	fi; echo "caught  views-model-compare fault: $$(head -c 100 $(VIEWS_1_1_DIR)/renamed_pin.log)"

# Layout picture for the README (OpenROAD's viewer, without a display)
image:
	mkdir -p doc/img build
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ORFS_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_ROOT)/doc/img/layout.png \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) openroad -no_init -no_splash -exit scripts/layout_image.tcl \
	  > build/layout_image.log 2>&1 || { tail -5 build/layout_image.log; exit 1; }
	python3 -c "import sys; print(open(sys.argv[1], 'rb').read(8) == b'\x89PNG\r\n\x1a\n')" doc/img/layout.png
