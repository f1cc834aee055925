# ============================================================================
# liberty.mk : timing models against the block's own timing
# ============================================================================

# Each model of tools/views.mk, one for each mode and corner, is compared
# with the routed block timed with that mode's sign-off SDC at that corner,
# at the core period of each grade. Both grades read the same models, which
# hold no clock period.
LIBERTY_DIR       ?= $(VIEW_DIR)/liberty_check
LIBERTY_FAST_DIR  ?= $(VIEW_DIR)/liberty_check_fast
LIBERTY_NETLIST   ?= $(ORFS_RESULTS)/6_final.v
LIBERTY_TOLERANCE ?= 0.030
LIBERTY_THREADS   ?= 2
LIBERTY_STA       ?= sta
LIBERTY_MODES     := $(VIEW_MODES)
LIBERTY_CORNERS   := $(VIEW_CORNERS)
LIBERTY_GRADES    := $(VIEW_GRADES)
LIBERTY_VIEWS     := $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(mode)_$(corner)))
LIBERTY_WRAPPER   := $(FLOW_ROOT)/tests/views/lufira_gcr_wrapper.v
LIBERTY_SCRIPT    := $(FLOW_ROOT)/scripts/compare_liberty.tcl

LIBERTY_DIR_standard := $(LIBERTY_DIR)
LIBERTY_DIR_fast     := $(LIBERTY_FAST_DIR)

# The block's own constraints of each mode, and the same budgets, drivers
# and loads at the wrapper's ports
LIBERTY_SDC_func       := $(FLOW_SDC)
LIBERTY_SDC_shift      := $(FLOW_ROOT)/constraints/shift.sdc
LIBERTY_WRAP_SDC_func  := $(FLOW_ROOT)/tests/views/lufira_gcr_wrapper.sdc
LIBERTY_WRAP_SDC_shift := $(FLOW_ROOT)/tests/views/lufira_gcr_wrapper_shift.sdc

# One timer session: $(1) side, $(2) mode, $(3) corner, $(4) libraries,
# $(5) report. Other inputs come from the caller's environment.
define liberty_session
	mkdir -p $(dir $(5)); rm -f $(5); \
	COMPARE_SIDE=$(1) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_LIBS="$(4)" COMPARE_REPORT=$(5) \
	  $(LIBERTY_STA) -no_init -no_splash -threads $(LIBERTY_THREADS) -exit $(LIBERTY_SCRIPT) \
	  > $(5:.txt=.log) 2>&1; \
	  status=$$?; test -s $(5) || { echo "$(1) session of $(2) at $(3): no report, timer exit $$status"; tail -5 $(5:.txt=.log); exit 1; }
endef

# The comparison of some views: $(1) a list of NAME BLOCK MODEL triples,
# $(2) the report. It exits with the comparison's status.
define liberty_compare
	python3 $(FLOW_ROOT)/scripts/compare_liberty.py --tolerance $(LIBERTY_TOLERANCE) \
	  $(foreach triple,$(1),--corner $(subst :, ,$(triple))) > $(2) 2>&1
endef

# ============================================================================
# Sessions
# ============================================================================

# Kept after the check, for the record and the fault test
.PRECIOUS: $(foreach grade,$(LIBERTY_GRADES),$(LIBERTY_DIR_$(grade))/block_%.txt $(LIBERTY_DIR_$(grade))/model_%.txt) \
           $(VIEW_MODELS)

# $(1) mode, $(2) corner, $(3) grade.
# The block: the routed netlist with the corner's sign-off parasitics and the
# mode's own SDC. It also writes the clock arrivals that the wrapper's
# budgets count from.
# The model: the wrapper with the mode's model at the corner in place of the
# block.
# Both sessions set CORE_PERIOD_NS to the grade's period and clear
# SCAN_ENABLE_FREE, whatever the caller's environment holds.
define liberty_rules
$(LIBERTY_DIR_$(3))/block_$(1)_$(2).txt: $(LIBERTY_NETLIST) $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(LIBERTY_SDC_$(1)) \
                                         $(LIBERTY_SCRIPT) $(VIEW_CONFIG_$(3))
	@test -n "$(VIEW_PERIOD_$(3))" || { echo "no CORE_PERIOD_NS in $(VIEW_CONFIG_$(3))"; exit 1; }
	export CORE_PERIOD_NS=$(VIEW_PERIOD_$(3)) SCAN_ENABLE_FREE=0 COMPARE_NETLIST=$(LIBERTY_NETLIST) COMPARE_SPEF=$(VIEW_SPEF_$(2)) \
	  COMPARE_SDC=$(LIBERTY_SDC_$(1)) COMPARE_ARRIVALS=$(LIBERTY_DIR_$(3))/arrivals_$(1)_$(2).tcl; \
	$$(call liberty_session,block,$(1),$(2),$(VIEW_LIBS_$(2)),$$@)

$(LIBERTY_DIR_$(3))/model_$(1)_$(2).txt: $(call VIEW_MODEL,$(1),$(2)) $(LIBERTY_DIR_$(3))/block_$(1)_$(2).txt \
                                         $(LIBERTY_WRAPPER) $(LIBERTY_WRAP_SDC_$(1))
	export CORE_PERIOD_NS=$(VIEW_PERIOD_$(3)) SCAN_ENABLE_FREE=0 COMPARE_NETLIST=$(LIBERTY_WRAPPER) COMPARE_SDC=$(LIBERTY_WRAP_SDC_$(1)) \
	  COMPARE_ARRIVALS=$(LIBERTY_DIR_$(3))/arrivals_$(1)_$(2).tcl; \
	$$(call liberty_session,model,$(1),$(2),$(firstword $(VIEW_LIBS_$(2))) $(call VIEW_MODEL,$(1),$(2)),$$@)
endef
$(foreach grade,$(LIBERTY_GRADES),$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS), \
  $(eval $(call liberty_rules,$(mode),$(corner),$(grade))))))

# ============================================================================
# Checks
# ============================================================================

.PHONY: liberty-check liberty-check-fault liberty-check-fast-fault

# Every view at both grades. Both comparisons run, and either failing fails
# the target.
LIBERTY_REPORTS = $(foreach grade,$(LIBERTY_GRADES),$(foreach view,$(LIBERTY_VIEWS),$(LIBERTY_DIR_$(grade))/model_$(view).txt))

liberty-check: $(LIBERTY_REPORTS)
	@status=0; \
	$(foreach grade,$(LIBERTY_GRADES), \
	  echo "grade $(grade), core period $(VIEW_PERIOD_$(grade)) ns:"; \
	  $(call liberty_compare,$(foreach view,$(LIBERTY_VIEWS),$(view):$(LIBERTY_DIR_$(grade))/block_$(view).txt:$(LIBERTY_DIR_$(grade))/model_$(view).txt),$(LIBERTY_DIR_$(grade))/liberty_check.rpt) \
	    || status=1; \
	  grep -E "^(corner|FAIL|LIBERTY)|worst difference" $(LIBERTY_DIR_$(grade))/liberty_check.rpt;) \
	exit $$status

# Three damaged models at the standard grade, each of which must fail on the
# ports named:
#   func_slow   the func slow model with one output's arcs 100 ps late and one
#               input's checks removed (video_ch0[3], sample_ch1[4])
#   shift_slow  the shift slow model damaged in the same way on the scan ports
#               (scan_out[3], scan_in[4])
#   shift_mode  the func slow model handed in as the shift slow one, whose
#               reset recovery misses the shift mode's (core_rst_n)
# Two at the fast grade, run first:
#   fast_func_slow  the func slow model damaged on video_ch1[5] and
#                   sample_ch0[2]
#   fast_period     the wrapper timed at the standard grade's period against
#                   the block at the fast grade's, as a model session that
#                   missed CORE_PERIOD_NS would be (video_valid)

# $(1) fault, $(2) mode of the block that it is compared with, $(3) faulty
# model, $(4) grade, $(5) the core period of the model session.
# LIBERTY_FAULT_LINES_$(1) are the lines that the report must hold, each a
# regular expression.
define liberty_fault
	export CORE_PERIOD_NS=$(5) SCAN_ENABLE_FREE=0 COMPARE_NETLIST=$(LIBERTY_WRAPPER) COMPARE_SDC=$(LIBERTY_WRAP_SDC_$(2)) \
	  COMPARE_ARRIVALS=$(LIBERTY_DIR_$(4))/arrivals_$(2)_slow.tcl; \
	$(call liberty_session,model,$(2),slow,$(firstword $(VIEW_LIBS_slow)) $(3),$(LIBERTY_DIR_$(4))/fault/model_$(1).txt)
	$(call liberty_compare,$(2)_slow:$(LIBERTY_DIR_$(4))/block_$(2)_slow.txt:$(LIBERTY_DIR_$(4))/fault/model_$(1).txt,$(LIBERTY_DIR_$(4))/fault/$(1).rpt); \
	  status=$$?; report=$(LIBERTY_DIR_$(4))/fault/$(1).rpt; missed=""; \
	  for line in $(LIBERTY_FAULT_LINES_$(1)); do grep -q "$$line" $$report || missed="$$missed $$line"; done; \
	  if [ $$status -eq 1 ] && [ -z "$$missed" ]; then \
	    echo "caught  liberty fault $(1):"; grep "^FAIL" $$report | head -8; \
	    failures=$$(grep -c "^FAIL" $$report); [ $$failures -le 8 ] || echo "($$((failures - 8)) more in $$report)"; \
	  else \
	    echo "MISSED  liberty fault $(1) (exit $$status, no line$$missed)"; grep "^FAIL\|^LIBERTY" $$report; exit 1; \
	  fi
endef

LIBERTY_FAULT_LINES_func_slow      := '^FAIL    func_slow video_ch0\[3\] setup: model' \
                                      '^FAIL    func_slow sample_ch1\[4\] setup: path only on the block side'
LIBERTY_FAULT_LINES_shift_slow     := '^FAIL    shift_slow scan_out\[3\] setup: model' \
                                      '^FAIL    shift_slow scan_in\[4\] setup: path only on the block side'
LIBERTY_FAULT_LINES_shift_mode     := '^FAIL    shift_slow core_rst_n setup: model'
LIBERTY_FAULT_LINES_fast_func_slow := '^FAIL    func_slow video_ch1\[5\] setup: model' \
                                      '^FAIL    func_slow sample_ch0\[2\] setup: path only on the block side'
LIBERTY_FAULT_LINES_fast_period    := '^FAIL    func_slow video_valid setup: model'

liberty-check-fault: liberty-check-fast-fault $(call VIEW_MODEL,func,slow) $(call VIEW_MODEL,shift,slow) \
                     $(LIBERTY_DIR)/block_func_slow.txt $(LIBERTY_DIR)/block_shift_slow.txt $(FLOW_ROOT)/tests/views/bad_arc.py
	rm -rf $(LIBERTY_DIR)/fault; mkdir -p $(LIBERTY_DIR)/fault
	python3 $(FLOW_ROOT)/tests/views/bad_arc.py $(call VIEW_MODEL,func,slow) $(LIBERTY_DIR)/fault/func_slow.lib \
	  --late 'video_ch0[3]' --remove 'sample_ch1[4]'
	$(call liberty_fault,func_slow,func,$(LIBERTY_DIR)/fault/func_slow.lib,standard,$(VIEW_PERIOD_standard))
	python3 $(FLOW_ROOT)/tests/views/bad_arc.py $(call VIEW_MODEL,shift,slow) $(LIBERTY_DIR)/fault/shift_slow.lib \
	  --late 'scan_out[3]' --remove 'scan_in[4]'
	$(call liberty_fault,shift_slow,shift,$(LIBERTY_DIR)/fault/shift_slow.lib,standard,$(VIEW_PERIOD_standard))
	$(call liberty_fault,shift_mode,shift,$(call VIEW_MODEL,func,slow),standard,$(VIEW_PERIOD_standard))

liberty-check-fast-fault: $(call VIEW_MODEL,func,slow) $(LIBERTY_FAST_DIR)/block_func_slow.txt $(FLOW_ROOT)/tests/views/bad_arc.py
	@test -n "$(VIEW_PERIOD_standard)" && test -n "$(VIEW_PERIOD_fast)" \
	  || { echo "no CORE_PERIOD_NS in the sign-off configurations"; exit 1; }
	rm -rf $(LIBERTY_FAST_DIR)/fault; mkdir -p $(LIBERTY_FAST_DIR)/fault
	python3 $(FLOW_ROOT)/tests/views/bad_arc.py $(call VIEW_MODEL,func,slow) $(LIBERTY_FAST_DIR)/fault/func_slow.lib \
	  --late 'video_ch1[5]' --remove 'sample_ch0[2]'
	$(call liberty_fault,fast_func_slow,func,$(LIBERTY_FAST_DIR)/fault/func_slow.lib,fast,$(VIEW_PERIOD_fast))
	$(call liberty_fault,fast_period,func,$(call VIEW_MODEL,func,slow),fast,$(VIEW_PERIOD_standard))
