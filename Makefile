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
include scripts/eco_checks.mk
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

# Release 2.0 from the sources and release 2.1, its metal-only ECO, then
# each configuration's whole sign-off run and every own check on its
# layout. The sign-off runs go one after the other, since each takes most
# of the machine's memory at its peak; the own checks that need no sign-off
# run of their release go beside release 2.0's run, and release 2.0's own
# checks beside release 2.1's run. Each one runs even where an earlier one
# failed, and any failure fails the target. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from these runs; ECO_SIGNOFF_FLAGS, where given, replaces
# it for release 2.1.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

CHECKS_2_0       := check-floorplan check-flow gate-checks own-checks mutant-proof performance-listed \
                    views-check views-check-faults liberty-check liberty-check-fault views-lef-compare \
                    window-shares power-units power-units-fault status-listed status-listed-fault \
                    gate-check gate-check-fault reg-file-counters reg-file-counters-fault
CHECKS_2_1_EARLY := counter-clear counter-clear-fault eco-reg-file-counters eco-gate-check \
                    eco-check-floorplan eco-check-flow eco-equivalence eco-equivalence-fault views-checks-2.1
CHECKS_2_1_LATE  := eco-own-checks clear-timing views-lef-compare-2.1 views-model-compare-2.1
SIGNOFF_LOGS     := $(FLOW_ROOT)/build/signoff_checks

.PHONY: checks-2.0 checks-2.1-early checks-2.1-late

checks-2.0:       CHECK_LIST = $(CHECKS_2_0)
checks-2.1-early: CHECK_LIST = $(CHECKS_2_1_EARLY)
checks-2.1-late:  CHECK_LIST = $(CHECKS_2_1_LATE)

checks-2.0 checks-2.1-early checks-2.1-late:
	status=0; \
	for target in $(CHECK_LIST); do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; exit $$status

signoff: final eco-metal
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; \
	{ $(MAKE) --no-print-directory checks-2.1-early > $(SIGNOFF_LOGS)/checks_2_1_early.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/checks_2_1_early.status; } & \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	{ $(MAKE) --no-print-directory checks-2.0 > $(SIGNOFF_LOGS)/checks_2_0.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/checks_2_0.status; } & \
	$(ECO_SIGNOFF) $(ECO_SIGNOFF_FLAGS) || status=1; \
	wait; \
	for part in checks_2_0 checks_2_1_early; do \
	  grep -E "^(caught|MISSED)|^[^ ].*: FAIL$$|^[A-Z][A-Z ]+ (PASS|FAIL)" $(SIGNOFF_LOGS)/$$part.log | tail -60; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null)" = 0 || { echo "$$part: FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory checks-2.1-late || status=1; \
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
	  build/eco build/gating build/listed build/power build/units \
	  build/checks_2_1 build/own_2_1 build/gate_2_1 build/power_2_1 build/views_2_1 build/gating_2_1 build/units_2_1

# Equivalence in CI: a failure or an undecided proof stands only while
# signoff/pending lists it.
equivalence-ci:
	$(MAKE) --no-print-directory equivalence || { grep -q "^equivalence " signoff/pending \
	  && echo "equivalence: listed in signoff/pending"; }

# ============================================================================
# Hand-off views
# ============================================================================

# make views writes release 2.0's views from the layout, with their checks
# in make signoff. make views-2.1 writes release 2.1's from the metal-only
# ECO's layout, with its own sign-off configuration.
VIEWS_DIR := $(FLOW_ROOT)/build/views

VIEWS_2_1_DIR     := $(FLOW_ROOT)/build/views_2_1
VIEWS_2_1_RESULTS := $(METAL_RESULTS)
VIEWS_2_1_CONFIG  := signoff/lufira_gcr_2_1.toml
VIEWS_2_1          = ORFS_RESULTS=$(VIEWS_2_1_RESULTS) VIEW_DIR=$(VIEWS_2_1_DIR) CONFIG=$(VIEWS_2_1_CONFIG)

.PHONY: views views-lef-compare views-model-compare \
        views-2.1 views-checks-2.1 views-lef-compare-2.1 views-model-compare-2.1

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

# ----------------------------------------------------------------------------
# Release 2.1
# ----------------------------------------------------------------------------

views-2.1: eco-metal
	$(MAKE) --no-print-directory view-set $(VIEWS_2_1)

# The view checks and Liberty checks on release 2.1's views
views-checks-2.1: views-2.1
	status=0; \
	for target in views-check views-check-faults liberty-check liberty-check-fault; do \
	  $(MAKE) --no-print-directory $$target $(VIEWS_2_1) || { echo "$$target on release 2.1: FAIL"; status=1; }; \
	done; exit $$status

# Release 2.1 changes metal only, with pins, pin order and outline frozen,
# so its abstract must equal release 2.0's byte for byte, antenna lines
# included, but for the comment lines, which name the source files. A
# rerouted net that reaches a pin changes that pin's antenna lines, so the
# differing lines are listed with their pins (the first 40) and the target
# fails. A copy with one pin moved and a copy with one antenna area changed
# must both differ.
VIEWS_LEF_BODY   = grep -v '^\#' $(1) > $(2)
VIEWS_LEF_PLACED = awk 'BEGIN {section = "LEF"} /^ *(MACRO|PIN) /{section = $$1 " " $$2} /^ *OBS/{section = "OBS"} \
	{line = $$0; sub(/^ +/, "", line); print section ": " line}' $(1) > $(2)

# $(1) release 2.0's body, $(2) release 2.1's, $(3) the listing
VIEWS_LEF_DIFF = cmp -s $(1) $(2) && exit 0; \
	$(call VIEWS_LEF_PLACED,$(1),$(3).before); $(call VIEWS_LEF_PLACED,$(2),$(3).after); \
	diff --old-line-format='2.0  %L' --new-line-format='2.1  %L' --unchanged-line-format='' \
	  $(3).before $(3).after > $(3); \
	count=$$(wc -l < $(3)); \
	echo "release 2.1's LEF differs from release 2.0's in $$count lines, $$(grep -c ANTENNA $(3)) of them antenna lines:"; \
	head -40 $(3); \
	if [ $$count -gt 40 ]; then echo "($$((count - 40)) more lines in $(3))"; fi; \
	exit 1

views-lef-compare-2.1:
	$(MAKE) --no-print-directory $(VIEWS_DIR)/lufira_gcr.lef VIEW_DIR=$(VIEWS_DIR)
	$(MAKE) --no-print-directory $(VIEWS_2_1_DIR)/lufira_gcr.lef $(VIEWS_2_1)
	$(call VIEWS_LEF_BODY,$(VIEWS_DIR)/lufira_gcr.lef,$(VIEWS_2_1_DIR)/lef_2_0.body)
	$(call VIEWS_LEF_BODY,$(VIEWS_2_1_DIR)/lufira_gcr.lef,$(VIEWS_2_1_DIR)/lef_2_1.body)
	@$(call VIEWS_LEF_DIFF,$(VIEWS_2_1_DIR)/lef_2_0.body,$(VIEWS_2_1_DIR)/lef_2_1.body,$(VIEWS_2_1_DIR)/lef_diff.txt)
	@echo "views-lef-compare-2.1: release 2.1's LEF equals release 2.0's, $$(wc -l < $(VIEWS_2_1_DIR)/lef_2_1.body) lines ($$(md5sum < $(VIEWS_2_1_DIR)/lef_2_1.body | cut -c1-32)), $$(grep -c '^ *ANTENNA' $(VIEWS_2_1_DIR)/lef_2_1.body) antenna lines included"

	rm -rf $(VIEWS_2_1_DIR)/lef_faults; mkdir -p $(VIEWS_2_1_DIR)/lef_faults
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); print(re.sub(r"(RECT\s+)(\d+\.?\d*)", lambda m: m.group(1) + str(round(float(m.group(2)) + 0.48, 3)), text, count=1), end="")' \
	  $(VIEWS_2_1_DIR)/lef_2_1.body > $(VIEWS_2_1_DIR)/lef_faults/moved_pin.body
	@if ( $(call VIEWS_LEF_DIFF,$(VIEWS_2_1_DIR)/lef_2_0.body,$(VIEWS_2_1_DIR)/lef_faults/moved_pin.body,$(VIEWS_2_1_DIR)/lef_faults/moved_pin.txt) ) \
	    > $(VIEWS_2_1_DIR)/lef_faults/moved_pin.log || ! grep -q '^2.1  PIN .*: RECT' $(VIEWS_2_1_DIR)/lef_faults/moved_pin.txt; then \
	  echo "MISSED  views-lef-compare-2.1 fault: a moved pin compares equal or is not listed"; exit 1; \
	fi; echo "caught  views-lef-compare-2.1 fault: $$(grep -m1 '^2.1  PIN' $(VIEWS_2_1_DIR)/lef_faults/moved_pin.txt)"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); print(re.sub(r"(ANTENNAPARTIALMETALAREA\s+)(\d+\.?\d*)", lambda m: m.group(1) + "%.6f" % (float(m.group(2)) + 1.0), text, count=1), end="")' \
	  $(VIEWS_2_1_DIR)/lef_2_1.body > $(VIEWS_2_1_DIR)/lef_faults/antenna.body
	@if ( $(call VIEWS_LEF_DIFF,$(VIEWS_2_1_DIR)/lef_2_0.body,$(VIEWS_2_1_DIR)/lef_faults/antenna.body,$(VIEWS_2_1_DIR)/lef_faults/antenna.txt) ) \
	    > $(VIEWS_2_1_DIR)/lef_faults/antenna.log || ! grep -q '^2.1  PIN .*: ANTENNA' $(VIEWS_2_1_DIR)/lef_faults/antenna.txt; then \
	  echo "MISSED  views-lef-compare-2.1 fault: a changed antenna area compares equal or is not listed"; exit 1; \
	fi; echo "caught  views-lef-compare-2.1 fault: $$(grep -m1 '^2.1  PIN' $(VIEWS_2_1_DIR)/lef_faults/antenna.txt)"

# Release 2.1's models against release 2.0's, every mode at both corners,
# for the integration notes. All eight models must be there, since the
# comparison passes over a model that neither folder holds. The faults: a
# copy of the func slow model with one pin renamed, the models with one pin
# of the shift slow model renamed, and the models without the shift fast
# one.
VIEWS_MODEL_NAMES := $(notdir $(VIEW_MODELS))
VIEWS_MODEL_FAULTS = $(VIEWS_2_1_DIR)/model_faults

views-model-compare-2.1:
	$(MAKE) --no-print-directory view-lib VIEW_DIR=$(VIEWS_DIR)
	$(MAKE) --no-print-directory view-lib $(VIEWS_2_1)
	@for name in $(VIEWS_MODEL_NAMES); do \
	  for folder in $(VIEWS_DIR) $(VIEWS_2_1_DIR); do \
	    test -s $$folder/$$name || { echo "views-model-compare-2.1: no model $$folder/$$name"; exit 1; }; \
	  done; \
	done
	python3 scripts/compare_models.py --views $(VIEWS_DIR) $(VIEWS_2_1_DIR)

	rm -rf $(VIEWS_MODEL_FAULTS); mkdir -p $(VIEWS_MODEL_FAULTS)/renamed_shift $(VIEWS_MODEL_FAULTS)/dropped_shift
	sed 's/pin("video_valid")/pin("video_valid_renamed")/' $(VIEWS_2_1_DIR)/lufira_gcr_slow.lib > $(VIEWS_MODEL_FAULTS)/renamed_pin_slow.lib
	@if python3 scripts/compare_models.py $(VIEWS_DIR)/lufira_gcr_slow.lib $(VIEWS_MODEL_FAULTS)/renamed_pin_slow.lib \
	    > $(VIEWS_MODEL_FAULTS)/renamed_pin.log; then \
	  echo "MISSED  views-model-compare-2.1 fault: a renamed pin compares"; exit 1; \
	fi; echo "caught  views-model-compare-2.1 fault: $$(head -c 100 $(VIEWS_MODEL_FAULTS)/renamed_pin.log)"
	cp $(VIEWS_2_1_DIR)/lufira_gcr_slow.lib $(VIEWS_2_1_DIR)/lufira_gcr_fast.lib $(VIEWS_2_1_DIR)/lufira_gcr_shift_fast.lib \
	  $(VIEWS_MODEL_FAULTS)/renamed_shift/
	sed 's/pin("scan_out\[3\]")/pin("scan_out_renamed[3]")/' $(VIEWS_2_1_DIR)/lufira_gcr_shift_slow.lib \
	  > $(VIEWS_MODEL_FAULTS)/renamed_shift/lufira_gcr_shift_slow.lib
	@if python3 scripts/compare_models.py --views $(VIEWS_DIR) $(VIEWS_MODEL_FAULTS)/renamed_shift \
	    > $(VIEWS_MODEL_FAULTS)/renamed_shift.log; then \
	  echo "MISSED  views-model-compare-2.1 fault: a renamed pin of the shift model compares"; exit 1; \
	fi; echo "caught  views-model-compare-2.1 fault: $$(grep -m1 '^MODELS DIFFER' $(VIEWS_MODEL_FAULTS)/renamed_shift.log | head -c 100)"
	cp $(VIEWS_2_1_DIR)/lufira_gcr_slow.lib $(VIEWS_2_1_DIR)/lufira_gcr_fast.lib $(VIEWS_2_1_DIR)/lufira_gcr_shift_slow.lib \
	  $(VIEWS_MODEL_FAULTS)/dropped_shift/
	@if python3 scripts/compare_models.py --views $(VIEWS_DIR) $(VIEWS_MODEL_FAULTS)/dropped_shift \
	    > $(VIEWS_MODEL_FAULTS)/dropped_shift.log; then \
	  echo "MISSED  views-model-compare-2.1 fault: a missing shift fast model compares"; exit 1; \
	fi; echo "caught  views-model-compare-2.1 fault: $$(grep -m1 '^MODEL DROPPED' $(VIEWS_MODEL_FAULTS)/dropped_shift.log | head -c 100)"

# Layout picture for the README (OpenROAD's viewer, without a display)
image:
	mkdir -p doc/img build
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ORFS_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_ROOT)/doc/img/layout.png \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) openroad -no_init -no_splash -exit scripts/layout_image.tcl \
	  > build/layout_image.log 2>&1 || { tail -5 build/layout_image.log; exit 1; }
	python3 -c "import sys; print(open(sys.argv[1], 'rb').read(8) == b'\x89PNG\r\n\x1a\n')" doc/img/layout.png
