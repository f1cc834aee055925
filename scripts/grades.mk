# ============================================================================
# grades.mk : path classes of a layout at a speed grade's period
# ============================================================================

GRADE_DIR       ?= $(FLOW_ROOT)/build/grade
GRADE_RUN       ?= $(FAST_RUN)
GRADE_PERIOD    ?= $(FAST_PERIOD)
GRADE_SLACK_MAX ?= 0.6
GRADE_THREADS   ?= 4

# The sign-off run's own database and slow-corner extraction
GRADE_ODB  = $(GRADE_RUN)/layout/final.odb
GRADE_SPEF = $(GRADE_RUN)/parasitics/slow_1p08V_125C.spef

# $(1) parasitics or none, $(2) report, $(3) endpoint file or empty
grade_session = \
	PATHS_ODB=$(GRADE_ODB) PATHS_SPEF=$(1) PATHS_ENDPOINTS=$(3) CORE_PERIOD_NS=$(GRADE_PERIOD) \
	  PATHS_SLACK_MAX=$(GRADE_SLACK_MAX) PATHS_COUNT=50000 PATHS_REPORT=$(2) \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(GRADE_THREADS) $(FLOW_ROOT)/scripts/grade_paths.tcl \
	  > $(2:.rpt=.log) 2>&1 || { tail -5 $(2:.rpt=.log); exit 1; }

.PHONY: grade-paths grade-paths-fault

# Every endpoint under GRADE_SLACK_MAX at the slow corner, timed on the
# extraction and again on pin loads alone, then the class table.
grade-paths:
	@test -s $(GRADE_ODB) && test -s $(GRADE_SPEF) || { echo "grade-paths: no layout or extraction in $(GRADE_RUN)"; exit 1; }
	mkdir -p $(GRADE_DIR)
	$(call grade_session,$(GRADE_SPEF),$(GRADE_DIR)/paths.rpt,)
	python3 $(FLOW_ROOT)/scripts/grade_paths.py endpoints $(GRADE_DIR)/paths.rpt > $(GRADE_DIR)/endpoints.txt
	$(call grade_session,none,$(GRADE_DIR)/paths_nowire.rpt,$(GRADE_DIR)/endpoints.txt)
	python3 $(FLOW_ROOT)/scripts/grade_paths.py table $(GRADE_DIR)/paths.rpt $(GRADE_DIR)/paths_nowire.rpt \
	  | tee $(GRADE_DIR)/classes.txt

# A report whose first path has lost its slack line, and a no-wire report
# without the worst endpoint, must both stop the table.
grade-paths-fault:
	@test -s $(GRADE_DIR)/paths.rpt || { echo "grade-paths-fault: run make grade-paths first"; exit 1; }
	mkdir -p $(GRADE_DIR)/faults
	awk '/slack \((MET|VIOLATED)\)/ && !done {done = 1; next} {print}' $(GRADE_DIR)/paths.rpt > $(GRADE_DIR)/faults/no_slack.rpt
	@if python3 $(FLOW_ROOT)/scripts/grade_paths.py table $(GRADE_DIR)/faults/no_slack.rpt > $(GRADE_DIR)/faults/no_slack.log 2>&1; then \
	  echo "MISSED  grade-paths fault: a path without its slack line"; exit 1; \
	fi; echo "caught  grade-paths fault: $$(tail -1 $(GRADE_DIR)/faults/no_slack.log)"
	awk 'BEGIN {RS = "Startpoint: "; ORS = ""} NR > 2 {print "Startpoint: " $$0}' $(GRADE_DIR)/paths_nowire.rpt \
	  > $(GRADE_DIR)/faults/short_nowire.rpt
	@if python3 $(FLOW_ROOT)/scripts/grade_paths.py table $(GRADE_DIR)/paths.rpt $(GRADE_DIR)/faults/short_nowire.rpt \
	    > $(GRADE_DIR)/faults/short_nowire.log 2>&1; then \
	  echo "MISSED  grade-paths fault: an endpoint missing from the no-wire report"; exit 1; \
	fi; echo "caught  grade-paths fault: $$(tail -1 $(GRADE_DIR)/faults/short_nowire.log)"
