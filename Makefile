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
include tools/corrected.mk
-include scripts/spare_reach.mk
include scripts/rc.mk
include scripts/grades.mk

.PHONY: all bench function mutants coverage early check-floorplan check-floorplan-final check-floorplan-faults check-flow check-flow-faults ci signoff \
        performance-listed clean equivalence-ci image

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

# The same check on the routed layout, with its signal wires left out, so
# that the spare flops, which are made after placement, count as chain
# flops.
check-floorplan-final: final
	mkdir -p $(CHECK_DIR)
	python3 scripts/placed_def.py $(ORFS_RESULTS)/6_final.def $(CHECK_DIR)/final_placed.def
	$(CHECK_ENV) CHECK_DEF=$(CHECK_DIR)/final_placed.def $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) \
	  -no_splash scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_final.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(CHECK_DIR)/floorplan_final.log; \
	  grep -qE "^FLOORPLAN (PASS|FAIL)" $(CHECK_DIR)/floorplan_final.log || exit 1; \
	  exit $$status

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

# The layout from the sources, then its whole sign-off run with the own
# checks that need no sign-off run beside it, and those that read the run
# after it. The checks in the background log to build/signoff_checks. Each
# check runs even where an earlier one failed, and any failure fails the
# target. SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

SIGNOFF_CHECKS      := check-floorplan check-floorplan-final check-flow gate-checks mutant-proof performance-listed \
                       views-check views-check-faults liberty-check liberty-check-fault \
                       views-lef-compare views-model-compare window-shares status-listed status-listed-fault \
                       gate-check gate-check-fault reg-file-counters reg-file-counters-fault \
                       counter-clear counter-clear-fault status-netlist corrected corrected-release-4-0 \
                       corrected-release-4-2 corrected-release-4-3 corrected-release-4-4 corrected-side-mutant selector-sweep \
                       selector-sweeps-model selector-sweeps-model-fault \
                       eco-spares-map eco-spares-map-fault eco-spares-clock-fault
SIGNOFF_CHECKS_LATE := own-checks power-units power-units-fault shift-crossings shift-crossings-fault
SIGNOFF_LOGS        := $(FLOW_ROOT)/build/signoff_checks

.PHONY: signoff-checks signoff-checks-late

signoff-checks:      CHECK_LIST = $(SIGNOFF_CHECKS)
signoff-checks-late: CHECK_LIST = $(SIGNOFF_CHECKS_LATE)

signoff-checks signoff-checks-late:
	status=0; \
	for target in $(CHECK_LIST); do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	done; exit $$status

# The fast grade (specification, speed grades) signs off the same layout
# at its own core period, from its own configuration, whose bench runs
# take a copy of design.json with that period.
FAST_CONFIG := signoff/lufira_gcr_fast.toml
FAST_PERIOD := $(shell sed -n 's/.*CORE_PERIOD_NS *= *"\([0-9.]*\)".*/\1/p' $(FAST_CONFIG) | head -1)
FAST_DESIGN := build/grade_fast/design.json
FAST_RUN    := $(FLOW_ROOT)/build/signoff/lufira_gcr-fast

.PHONY: grade-fast-design

grade-fast-design:
	@test -n "$(FAST_PERIOD)" || { echo "no CORE_PERIOD_NS in $(FAST_CONFIG)"; exit 1; }
	mkdir -p $(dir $(FAST_DESIGN))
	python3 scripts/design_grade.py design.json $(FAST_PERIOD) $(FAST_DESIGN)

# The fast grade's lock, design and bench runs, and its enable nets on the
# router's or the fast run's parasitics
.PHONY: bench-fast enable-nets-fast

bench-fast: grade-fast-design
	signoff run $(FAST_CONFIG) --only lock,design,bench --out build/signoff/bench_fast

enable-nets-fast:
	$(MAKE) --no-print-directory enable-nets CORE_PERIOD_NS=$(FAST_PERIOD) OWN_DIR=$(FAST_OWN_DIR) SIGNOFF_RUN=$(FAST_RUN)

# own-checks holds the enable nets checks and their faults. They and the
# clock tree check take the run's parasitics once these are newer than the
# netlist, so they must not start while the run writes them.
signoff: final
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); status=0; \
	{ $(MAKE) --no-print-directory signoff-checks > $(SIGNOFF_LOGS)/checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/checks.status; } & \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	wait; \
	grep -E "^(caught|MISSED)|^[^ ].*: FAIL$$|^[A-Z][A-Z ]+ (PASS|FAIL)" $(SIGNOFF_LOGS)/checks.log | tail -60; \
	test "$$(cat $(SIGNOFF_LOGS)/checks.status 2>/dev/null)" = 0 || { echo "signoff-checks: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory signoff-checks-late || status=1; \
	$(MAKE) --no-print-directory signoff-fast || status=1; \
	exit $$status

# The fast grade's sign-off run, then the enable nets and the clock tree at
# its period on its run's extraction, and the liberty check with its
# constraints. SIGNOFF_FAST_FLAGS pass on to its run (--record).
SIGNOFF_FAST_FLAGS  ?=
SIGNOFF_CHECKS_FAST := enable-nets clock-tree counter-clear-fast counter-clear-fast-fault
FAST_OWN_DIR        := $(FLOW_ROOT)/build/own_fast

.PHONY: signoff-fast signoff-checks-fast

signoff-fast: final grade-fast-design
	status=0; \
	signoff run $(FAST_CONFIG) $(SIGNOFF_FAST_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-checks-fast || status=1; \
	exit $$status

signoff-checks-fast:
	status=0; \
	for target in $(SIGNOFF_CHECKS_FAST); do \
	  $(MAKE) --no-print-directory $$target CORE_PERIOD_NS=$(FAST_PERIOD) OWN_DIR=$(FAST_OWN_DIR) \
	    SIGNOFF_RUN=$(FAST_RUN) || { echo "$$target at $(FAST_PERIOD) ns: FAIL"; status=1; }; \
	done; exit $$status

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
	rm -rf build/flow build/signoff build/signoff_checks build/checks build/sim build/gate build/own build/views \
	  build/formal build/perf build/eco build/gating build/listed build/power build/units

# Equivalence in CI: a failure or an undecided proof stands only while
# signoff/pending lists it.
equivalence-ci:
	$(MAKE) --no-print-directory equivalence || { grep -q "^equivalence " signoff/pending \
	  && echo "equivalence: listed in signoff/pending"; }

# ============================================================================
# Hand-off views
# ============================================================================

# make views writes the views of the layout, with their checks in make
# signoff.
VIEWS_DIR := $(VIEW_DIR)

.PHONY: views views-lef-compare views-model-compare

views: final
	$(MAKE) --no-print-directory view-set

# Pins, pin order and outline stay those of release 1.1, and the abstract is
# compared with release 3.0's, kept in tests/views/release_3_0. The bodies
# must be equal byte for byte, but for the comment lines, which name the
# source files, and the pins' antenna lines, which follow the new routing
# (the layers a pin's net reaches and their areas). The antenna lines that
# differ are listed by pin and pass. Any other difference fails, and so must
# a copy with one pin moved.
VIEWS_LEF_RELEASE := 3.0
VIEWS_LEF_BEFORE  := $(FLOW_ROOT)/tests/views/release_3_0/lufira_gcr.lef
VIEWS_LEF_BODY     = grep -v '^\#' $(1) > $(2)
VIEWS_LEF_PLACED   = awk 'BEGIN {section = "LEF"} /^ *(MACRO|PIN) /{section = $$1 " " $$2} /^ *OBS/{section = "OBS"} \
	{line = $$0; sub(/^ +/, "", line); print section ": " line}' $(1) > $(2)

# $(1) the earlier body, $(2) the new one, $(3) the listing
VIEWS_LEF_DIFF = \
	$(call VIEWS_LEF_PLACED,$(1),$(3).before); $(call VIEWS_LEF_PLACED,$(2),$(3).after); \
	diff --old-line-format='before  %L' --new-line-format='after   %L' --unchanged-line-format='' \
	  $(3).before $(3).after > $(3); \
	grep ': ANTENNA' $(3) > $(3).antenna; grep -v ': ANTENNA' $(3) > $(3).other; \
	count=$$(wc -l < $(3).antenna); others=$$(wc -l < $(3).other); \
	pins=$$(sed 's/^[a-z]* *//; s/: .*//' $(3).antenna | sort -u | wc -l); \
	echo "$$count antenna lines differ ($$(grep -c '^before' $(3).antenna) before, $$(grep -c '^after' $(3).antenna) after) in $$pins pins"; \
	head -40 $(3).antenna; \
	if [ $$count -gt 40 ]; then echo "($$((count - 40)) more in $(3).antenna)"; fi; \
	if [ $$others -gt 0 ]; then \
	  echo "$$others other lines differ:"; head -40 $(3).other; \
	  if [ $$others -gt 40 ]; then echo "($$((others - 40)) more in $(3).other)"; fi; \
	  exit 1; \
	fi

views-lef-compare:
	$(MAKE) --no-print-directory $(VIEWS_DIR)/lufira_gcr.lef
	@test -s $(VIEWS_LEF_BEFORE) || { echo "views-lef-compare: no $(VIEWS_LEF_BEFORE)"; exit 1; }
	$(call VIEWS_LEF_BODY,$(VIEWS_LEF_BEFORE),$(VIEWS_DIR)/lef_before.body)
	$(call VIEWS_LEF_BODY,$(VIEWS_DIR)/lufira_gcr.lef,$(VIEWS_DIR)/lef.body)
	@$(call VIEWS_LEF_DIFF,$(VIEWS_DIR)/lef_before.body,$(VIEWS_DIR)/lef.body,$(VIEWS_DIR)/lef_diff.txt)
	@echo "views-lef-compare: the LEF equals release $(VIEWS_LEF_RELEASE)'s, $$(wc -l < $(VIEWS_DIR)/lef.body) lines, but for the antenna lines ($$(grep -c '^ *ANTENNA' $(VIEWS_DIR)/lef.body) against $$(grep -c '^ *ANTENNA' $(VIEWS_DIR)/lef_before.body))"

	rm -rf $(VIEWS_DIR)/lef_faults; mkdir -p $(VIEWS_DIR)/lef_faults
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); print(re.sub(r"(RECT\s+)(\d+\.?\d*)", lambda m: m.group(1) + str(round(float(m.group(2)) + 0.48, 3)), text, count=1), end="")' \
	  $(VIEWS_DIR)/lef.body > $(VIEWS_DIR)/lef_faults/moved_pin.body
	@if ( $(call VIEWS_LEF_DIFF,$(VIEWS_DIR)/lef_before.body,$(VIEWS_DIR)/lef_faults/moved_pin.body,$(VIEWS_DIR)/lef_faults/moved_pin.txt) ) \
	    > $(VIEWS_DIR)/lef_faults/moved_pin.log || ! grep -q '^after   PIN .*: RECT' $(VIEWS_DIR)/lef_faults/moved_pin.txt.other; then \
	  echo "MISSED  views-lef-compare fault: a moved pin compares equal or is not listed"; exit 1; \
	fi; echo "caught  views-lef-compare fault: $$(grep -m1 '^after   PIN' $(VIEWS_DIR)/lef_faults/moved_pin.txt.other)"

# The timing models against earlier releases' models, table by table, every
# mode at both corners, for the integration notes: release 3.0's and release
# 2.1's, kept in tests/views. Both comparisons run, and each must find the
# same pins, arcs and tables. The moves of the video outputs are listed
# apart, with their delays and edges at the 50 fF of constraints/func.sdc.
# All four models must be in every folder, since the comparison passes over
# a model that neither holds and sets a shift model that the earlier folder
# lacks against its func model. The faults, against MODELS_BEFORE: a copy of
# the func slow model with one pin renamed, the models with one pin of the
# shift slow model renamed, and the models without the shift fast one.
VIEWS_MODEL_RELEASES := $(FLOW_ROOT)/tests/views/release_3_0 $(FLOW_ROOT)/tests/views/release_2_1
MODELS_BEFORE        ?= $(FLOW_ROOT)/tests/views/release_3_0
VIEWS_MODEL_NAMES    := $(notdir $(VIEW_MODELS))
VIEWS_MODEL_FAULTS   := $(VIEWS_DIR)/model_faults

# From release 4.2 the core reset clears no reg_clk flop (interface
# description, section 2.2), so the shift models lose the check of
# core_rst_n against reg_clk that earlier releases carry.
VIEWS_MODEL_DROPPED := core_rst_n:reg_clk

views-model-compare:
	$(MAKE) --no-print-directory view-lib
	@for name in $(VIEWS_MODEL_NAMES); do \
	  for folder in $(VIEWS_MODEL_RELEASES) $(MODELS_BEFORE) $(VIEWS_DIR); do \
	    test -s $$folder/$$name || { echo "views-model-compare: no model $$folder/$$name"; exit 1; }; \
	  done; \
	done
	@status=0; \
	for folder in $(VIEWS_MODEL_RELEASES); do \
	  echo "against $$folder:"; \
	  python3 scripts/compare_models.py --views --focus video_ --load 0.050 $(VIEWS_MODEL_DROPPED:%=--dropped %) $$folder $(VIEWS_DIR) \
	    || { echo "views-model-compare: FAIL against $$folder"; status=1; }; \
	done; exit $$status

	rm -rf $(VIEWS_MODEL_FAULTS); mkdir -p $(VIEWS_MODEL_FAULTS)/renamed_shift $(VIEWS_MODEL_FAULTS)/dropped_shift
	sed 's/pin("video_valid")/pin("video_valid_renamed")/' $(VIEWS_DIR)/lufira_gcr_slow.lib > $(VIEWS_MODEL_FAULTS)/renamed_pin_slow.lib
	@if python3 scripts/compare_models.py $(MODELS_BEFORE)/lufira_gcr_slow.lib $(VIEWS_MODEL_FAULTS)/renamed_pin_slow.lib \
	    > $(VIEWS_MODEL_FAULTS)/renamed_pin.log; then \
	  echo "MISSED  views-model-compare fault: a renamed pin compares"; exit 1; \
	fi; echo "caught  views-model-compare fault: $$(head -c 100 $(VIEWS_MODEL_FAULTS)/renamed_pin.log)"
	cp $(VIEWS_DIR)/lufira_gcr_slow.lib $(VIEWS_DIR)/lufira_gcr_fast.lib $(VIEWS_DIR)/lufira_gcr_shift_fast.lib \
	  $(VIEWS_MODEL_FAULTS)/renamed_shift/
	sed 's/pin("scan_out\[3\]")/pin("scan_out_renamed[3]")/' $(VIEWS_DIR)/lufira_gcr_shift_slow.lib \
	  > $(VIEWS_MODEL_FAULTS)/renamed_shift/lufira_gcr_shift_slow.lib
	@if python3 scripts/compare_models.py --views $(VIEWS_MODEL_DROPPED:%=--dropped %) $(MODELS_BEFORE) $(VIEWS_MODEL_FAULTS)/renamed_shift \
	    > $(VIEWS_MODEL_FAULTS)/renamed_shift.log; then \
	  echo "MISSED  views-model-compare fault: a renamed pin of the shift model compares"; exit 1; \
	fi; echo "caught  views-model-compare fault: $$(grep -m1 '^MODELS DIFFER' $(VIEWS_MODEL_FAULTS)/renamed_shift.log | head -c 100)"
	@if python3 scripts/compare_models.py $(VIEWS_MODEL_DROPPED:%=--dropped %) $(MODELS_BEFORE)/lufira_gcr_shift_slow.lib \
	    $(MODELS_BEFORE)/lufira_gcr_shift_slow.lib > $(VIEWS_MODEL_FAULTS)/kept_check.log; then \
	  echo "MISSED  views-model-compare fault: a model that keeps a dropped check compares"; exit 1; \
	fi; echo "caught  views-model-compare fault: $$(grep -m1 '^MODELS DIFFER' $(VIEWS_MODEL_FAULTS)/kept_check.log | head -c 100)"
	cp $(VIEWS_DIR)/lufira_gcr_slow.lib $(VIEWS_DIR)/lufira_gcr_fast.lib $(VIEWS_DIR)/lufira_gcr_shift_slow.lib \
	  $(VIEWS_MODEL_FAULTS)/dropped_shift/
	@if python3 scripts/compare_models.py --views $(VIEWS_MODEL_DROPPED:%=--dropped %) $(MODELS_BEFORE) $(VIEWS_MODEL_FAULTS)/dropped_shift \
	    > $(VIEWS_MODEL_FAULTS)/dropped_shift.log; then \
	  echo "MISSED  views-model-compare fault: a missing shift fast model compares"; exit 1; \
	fi; echo "caught  views-model-compare fault: $$(grep -m1 '^MODEL DROPPED' $(VIEWS_MODEL_FAULTS)/dropped_shift.log | head -c 100)"

# Layout picture for the README (OpenROAD's viewer, without a display)
image:
	mkdir -p doc/img build
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ORFS_RESULTS)/6_final.def IMAGE_PNG=$(FLOW_ROOT)/doc/img/layout.png \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) openroad -no_init -no_splash -exit scripts/layout_image.tcl \
	  > build/layout_image.log 2>&1 || { tail -5 build/layout_image.log; exit 1; }
	python3 -c "import sys; print(open(sys.argv[1], 'rb').read(8) == b'\x89PNG\r\n\x1a\n')" doc/img/layout.png
