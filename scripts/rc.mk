# ============================================================================
# rc.mk : wire RC fit and estimate correlation
# ============================================================================

RC_DIR       ?= $(FLOW_ROOT)/build/rc
RC_RESULTS   ?= $(ORFS_RESULTS)
RC_SPEF      ?= $(FLOW_ROOT)/build/signoff/lufira_gcr/parasitics/slow_1p08V_125C.spef
RC_FILE      ?= $(FLOW_ROOT)/flow/rc.tcl
RC_ODB       ?= $(RC_RESULTS)/6_final.odb
RC_DEF       ?= $(RC_RESULTS)/6_final.def
RC_TECH_LEF  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
RC_PERIOD_NS ?= $(FLOW_CORE_PERIOD)
RC_THREADS   ?= 4

# RC_AIM=1 reads the estimates with the flow's sign-off aim, as its steps do
RC_AIM       ?= 0

# The fit reads the nominal extraction beside the slow one, so that the
# capacitance factors of the corners stay as they are.
RC_SPEF_TYP ?= $(dir $(RC_SPEF))typ_1p20V_25C.spef

# Bounds on the global-route estimate less the extraction, over the worst
# endpoints by extracted setup slack (ns).
RC_ENDPOINT_COUNT  ?= 200
RC_BOUND_MEAN_NS   ?= 0.05
RC_BOUND_SPREAD_NS ?= 0.10

RC_CONFIG       := $(FLOW_ROOT)/flow/config.mk
rc_config_value  = $(shell sed -n 's/^export $(1) *= *//p' $(RC_CONFIG))

RC_CORRELATION_DIR ?= $(RC_DIR)/$(basename $(notdir $(RC_FILE)))
RC_FAULT_DIR       := $(RC_DIR)/fault

.PHONY: rc-fit rc-correlation rc-correlation-fault

# ============================================================================
# Fit
# ============================================================================

rc-fit:
	mkdir -p $(RC_DIR)
	python3 $(FLOW_ROOT)/scripts/rc_fit.py --def $(RC_DEF) --spef $(RC_SPEF_TYP) --rc $(RC_FILE) \
	  --lef $(RC_TECH_LEF) --out $(RC_DIR)

# ============================================================================
# Correlation
# ============================================================================

# $(1): output folder, $(2): RC file
rc_environment = \
	RC_OUT=$(1) RC_FILE=$(2) RC_ODB=$(RC_ODB) RC_SPEF=$(RC_SPEF) \
	RC_ENDPOINT_COUNT=$(RC_ENDPOINT_COUNT) CORE_PERIOD_NS=$(RC_PERIOD_NS) \
	RC_GRT_ARGS="$(call rc_config_value,GLOBAL_ROUTE_ARGS)" \
	MIN_ROUTING_LAYER=$(call rc_config_value,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call rc_config_value,MAX_ROUTING_LAYER) \
	ROUTE_MACRO_BAND=$(call rc_config_value,ROUTE_MACRO_BAND) \
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	$(if $(filter 1,$(RC_AIM)),RC_AIM_TCL=$(PNR_AIM_TCL) PNR_AIM="$(PNR_AIM)")

# $(1): output folder, $(2): RC file, $(3): session kind
rc_session = \
	$(rc_environment) RC_KIND=$(3) $(PNR_EXE) -no_init -no_splash -threads $(RC_THREADS) -exit \
	  $(FLOW_ROOT)/scripts/rc_correlation.tcl > $(1)/$(3).log 2>&1 \
	  || { tail -20 $(1)/$(3).log; exit 1; }

# The two estimates run side by side. Their SPEF files are compared with
# the extraction net by net, then deleted for their size.
define rc_estimates
	rm -rf $(1) && mkdir -p $(1)
	$(call rc_session,$(1),$(2),extraction)
	( $(call rc_session,$(1),$(2),global_route) ) & job=$$!; \
	  status=0; ( $(call rc_session,$(1),$(2),placement) ) || status=1; \
	  wait $$job || status=1; exit $$status
	python3 $(FLOW_ROOT)/scripts/rc_fit.py --def $(RC_DEF) --spef $(RC_SPEF) \
	  --compare $(1)/global_route.spef $(1)/placement.spef --write $(1)/nets.txt > /dev/null
	rm -f $(1)/global_route.spef $(1)/placement.spef
endef

# $(1): output folder, $(2): RC file
rc_summary = \
	RC_KIND=summary RC_OUT=$(1) RC_LABEL=$(basename $(notdir $(2))) \
	RC_BOUND_MEAN_NS=$(RC_BOUND_MEAN_NS) RC_BOUND_SPREAD_NS=$(RC_BOUND_SPREAD_NS) \
	tclsh $(FLOW_ROOT)/scripts/rc_correlation.tcl

rc-correlation:
	$(call rc_estimates,$(RC_CORRELATION_DIR),$(RC_FILE))
	$(call rc_summary,$(RC_CORRELATION_DIR),$(RC_FILE))

# ============================================================================
# Fault run
# ============================================================================

# Every capacitance of the RC file is doubled. The summary must flag the
# global-route estimate, so a summary without FAIL fails this target.
rc-correlation-fault:
	mkdir -p $(RC_FAULT_DIR)
	python3 $(FLOW_ROOT)/scripts/rc_fit.py --rc $(RC_FILE) --scale-capacitance 2 \
	  --write $(RC_FAULT_DIR)/rc_double_cap.tcl
	$(call rc_estimates,$(RC_FAULT_DIR)/run,$(RC_FAULT_DIR)/rc_double_cap.tcl)
	$(call rc_summary,$(RC_FAULT_DIR)/run,$(RC_FAULT_DIR)/rc_double_cap.tcl); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q FAIL $(RC_FAULT_DIR)/run/summary.txt; then \
	    echo "rc-correlation-fault: the doubled capacitance is flagged"; \
	  else \
	    echo "rc-correlation-fault: the doubled capacitance is not flagged (status $$status)"; exit 1; \
	  fi
