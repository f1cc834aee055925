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
include tools/units.mk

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

# Release 2.0 from the sources, its whole sign-off run and every own check
# on its layout. Each one runs even where an earlier one failed, and any
# failure fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: final
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for target in check-floorplan check-flow gate-checks own-checks mutant-proof performance-listed \
	              views-check views-check-faults liberty-check liberty-check-fault views-lef-compare \
	              window-shares power-units power-units-fault status-listed status-listed-fault \
	              gate-check gate-check-fault reg-file-counters reg-file-counters-fault; do \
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
	  build/eco build/gating build/listed build/power build/units

# Equivalence in CI: a failure or an undecided proof stands only while
# signoff/pending lists it.
equivalence-ci:
	$(MAKE) --no-print-directory equivalence || { grep -q "^equivalence " signoff/pending \
	  && echo "equivalence: listed in signoff/pending"; }

# ============================================================================
# Hand-off views
# ============================================================================

# make views writes release 2.0's views from the layout, with their checks
# in make signoff.
VIEWS_DIR := $(FLOW_ROOT)/build/views

.PHONY: views views-lef-compare views-model-compare

views: final
	$(MAKE) --no-print-directory view-set

# Pins, pin order and outline stay those of release 1.1, whose abstract is
# kept in tests/views/release_1_1.lef. The bodies must be equal byte for
# byte, but for the comment lines, which name the source files, and the
# pins' antenna lines, which follow the new layout's routing (the layers a
# pin's net reaches and their areas) and must be its own. A copy with one
# pin moved must differ.
VIEWS_LEF_BEFORE := $(FLOW_ROOT)/tests/views/release_1_1.lef
VIEWS_LEF_SHAPES  = grep -v -e '^\#' -e '^ *ANTENNA' $(1) > $(2)

views-lef-compare:
	$(MAKE) --no-print-directory $(VIEWS_DIR)/lufira_gcr.lef
	$(call VIEWS_LEF_SHAPES,$(VIEWS_LEF_BEFORE),$(VIEWS_DIR)/lef_1_1.body)
	$(call VIEWS_LEF_SHAPES,$(VIEWS_DIR)/lufira_gcr.lef,$(VIEWS_DIR)/lef_2_0.body)
	cmp $(VIEWS_DIR)/lef_1_1.body $(VIEWS_DIR)/lef_2_0.body
	@echo "views-lef-compare: release 2.0's LEF equals release 1.1's, $$(wc -l < $(VIEWS_DIR)/lef_2_0.body) lines ($$(md5sum < $(VIEWS_DIR)/lef_2_0.body | cut -c1-32)), but for the antenna lines ($$(grep -c '^ *ANTENNA' $(VIEWS_DIR)/lufira_gcr.lef) against $$(grep -c '^ *ANTENNA' $(VIEWS_LEF_BEFORE)))"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); print(re.sub(r"(RECT\s+)(\d+\.?\d*)", lambda m: m.group(1) + str(round(float(m.group(2)) + 0.48, 3)), text, count=1), end="")' \
	  $(VIEWS_DIR)/lef_2_0.body > $(VIEWS_DIR)/lef_moved_pin.body
	@if cmp -s $(VIEWS_DIR)/lef_1_1.body $(VIEWS_DIR)/lef_moved_pin.body; then \
	  echo "MISSED  views-lef-compare fault: a moved pin compares equal"; exit 1; \
	fi; echo "caught  views-lef-compare fault: a LEF with one pin rectangle moved by 0.48 um differs"

# Timing models of an earlier release against release 2.0's, table by table,
# for the integration notes: every model, one for each mode and corner. A
# shift model that the earlier release lacks (release 1.x has none) is set
# against release 2.0's func model of its corner: the same pins, and its
# own arcs and tables listed. MODELS_BEFORE names the folder of the earlier
# models, which are built at that release's commit. A copy of the func slow
# model with one pin renamed must fail, and so must the models with one pin
# of the shift slow model renamed.
MODELS_BEFORE ?=

views-model-compare:
	@test -n "$(MODELS_BEFORE)" || { echo "views-model-compare: give MODELS_BEFORE, the folder of the earlier release's models"; exit 1; }
	python3 scripts/compare_models.py --views $(MODELS_BEFORE) $(VIEWS_DIR)
	sed 's/pin("video_valid")/pin("video_valid_renamed")/' $(VIEWS_DIR)/lufira_gcr_slow.lib > $(VIEWS_DIR)/renamed_pin_slow.lib
	@if python3 scripts/compare_models.py $(MODELS_BEFORE)/lufira_gcr_slow.lib $(VIEWS_DIR)/renamed_pin_slow.lib \
	    > $(VIEWS_DIR)/renamed_pin.log; then \
	  echo "MISSED  views-model-compare fault: a renamed pin compares"; exit 1; \
	fi; echo "caught  views-model-compare fault: $$(head -c 100 $(VIEWS_DIR)/renamed_pin.log)"
	rm -rf $(VIEWS_DIR)/renamed_shift; mkdir -p $(VIEWS_DIR)/renamed_shift
	cp $(VIEWS_DIR)/lufira_gcr_slow.lib $(VIEWS_DIR)/lufira_gcr_fast.lib $(VIEWS_DIR)/lufira_gcr_shift_fast.lib $(VIEWS_DIR)/renamed_shift/
	sed 's/pin("scan_out\[3\]")/pin("scan_out_renamed[3]")/' $(VIEWS_DIR)/lufira_gcr_shift_slow.lib \
	  > $(VIEWS_DIR)/renamed_shift/lufira_gcr_shift_slow.lib
	@if python3 scripts/compare_models.py --views $(MODELS_BEFORE) $(VIEWS_DIR)/renamed_shift > $(VIEWS_DIR)/renamed_shift.log; then \
	  echo "MISSED  views-model-compare fault: a renamed pin of the shift model compares"; exit 1; \
	fi; echo "caught  views-model-compare fault: $$(grep -m1 '^MODELS DIFFER' $(VIEWS_DIR)/renamed_shift.log | head -c 100)"

# Layout picture for the README (OpenROAD's viewer, without a display)
image:
	mkdir -p doc/img build
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ORFS_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_ROOT)/doc/img/layout.png \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) openroad -no_init -no_splash -exit scripts/layout_image.tcl \
	  > build/layout_image.log 2>&1 || { tail -5 build/layout_image.log; exit 1; }
	python3 -c "import sys; print(open(sys.argv[1], 'rb').read(8) == b'\x89PNG\r\n\x1a\n')" doc/img/layout.png
