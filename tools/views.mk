# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

VIEW_DIR  := $(FLOW_ROOT)/build/views
VIEW_SRAM  = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$(1).lib \
             $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(1).lib
VIEW_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(call VIEW_SRAM,slow_1p08V_125C)
VIEW_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(call VIEW_SRAM,fast_1p32V_m55C)

# ============================================================================
# Speed grades
# ============================================================================

# The core period of each grade, from its sign-off configuration's mode
# variables. Every session that reads constraints/ sets CORE_PERIOD_NS itself,
# because a shell left by a layout run can hold the fast grade's. It clears
# SCAN_ENABLE_FREE for the same reason, so that scan_en is held as in
# sign-off.
VIEW_GRADES          := standard fast
VIEW_CONFIG_standard := $(FLOW_ROOT)/signoff/lufira_gcr.toml
VIEW_CONFIG_fast     := $(FLOW_ROOT)/signoff/lufira_gcr_fast.toml
VIEW_GRADE_PERIOD     = $(shell sed -n 's/.*CORE_PERIOD_NS *= *"\([0-9.]*\)".*/\1/p' $(VIEW_CONFIG_$(1)) | head -1)
VIEW_PERIOD_standard := $(call VIEW_GRADE_PERIOD,standard)
VIEW_PERIOD_fast     := $(call VIEW_GRADE_PERIOD,fast)
VIEW_GRADE_SUFFIX     = $(if $(filter fast,$(1)),_fast)

.PHONY: view-set view-gds view-lef view-lib view-lib-slow view-lib-fast view-lib-shift-slow view-lib-shift-fast \
        view-netlist view-spef view-sdc view-scan views-check views-check-faults

# The views of the layout in ORFS_RESULTS, written to VIEW_DIR. The Makefile
# calls it for each release, after the layout is built.
view-set: view-gds view-lef view-lib view-netlist view-spef view-sdc view-scan
	ls -l $(VIEW_DIR)

# The sign-off constraints of a mode without set_driving_cell, which the
# model writer would otherwise count into every arc of the model.
$(VIEW_DIR)/%_view.sdc: $(FLOW_ROOT)/constraints/%.sdc
	mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

# ============================================================================
# Timing models
# ============================================================================

VIEW_THREADS ?= 2

# The sign-off extraction of the routed DEF, in a run of its own, gives the
# parasitics of both corners.
VIEW_EXTRACTION := $(VIEW_DIR)/extraction
VIEW_SPEF_slow   = $(VIEW_EXTRACTION)/parasitics/slow_1p08V_125C.spef
VIEW_SPEF_fast   = $(VIEW_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

$(VIEW_SPEF_slow) $(VIEW_SPEF_fast) &: $(ORFS_RESULTS)/6_final.def
	mkdir -p $(VIEW_DIR)
	$(SIGNOFF) --only parasitics --out $(VIEW_EXTRACTION) -j $(VIEW_THREADS) > $(VIEW_DIR)/extraction.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/extraction.log; exit 1; }
	test -s $(VIEW_SPEF_slow) && test -s $(VIEW_SPEF_fast)

$(VIEW_DIR)/lufira_gcr_%.spef: $(VIEW_SPEF_slow) $(VIEW_SPEF_fast)
	cp $(VIEW_SPEF_$*) $@

# The router writes the timing models and the abstract from its own database,
# a session for each mode and corner: with two corners loaded the fast model
# takes slow delays, and a library holds one table for each arc, so the two
# modes, whose reset checks differ, can't share a model. Each model is one
# cell, lufira_gcr, with every port. The func models keep the names of
# release 1.x; the shift models are lufira_gcr_shift_<corner>.lib, library
# lufira_gcr_shift_<corner>.
# One set of models serves both speed grades. The model writer keeps no
# clock period and drops the bounds with -to (LPN-0006), so the func slow
# model written at the fast grade's 5.555 ns equals the one at 6.25 ns byte
# for byte. The sessions run at the standard grade's period.
VIEW_MODES   := func shift
VIEW_CORNERS := slow fast
VIEW_MODEL    = $(VIEW_DIR)/lufira_gcr_$(if $(filter func,$(1)),,$(1)_)$(2).lib
VIEW_MODELS   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call VIEW_MODEL,$(mode),$(corner))))

# $(1) mode, $(2) corner
define view_model_rule
$(call VIEW_MODEL,$(1),$(2)): $(ORFS_RESULTS)/6_final.odb $(VIEW_DIR)/$(1)_view.sdc $(FLOW_ROOT)/flow/views.tcl $(VIEW_SPEF_$(2)) \
                              $(VIEW_CONFIG_standard)
	@test -n "$(VIEW_PERIOD_standard)" || { echo "no CORE_PERIOD_NS in $(VIEW_CONFIG_standard)"; exit 1; }
	CORE_PERIOD_NS=$(VIEW_PERIOD_standard) SCAN_ENABLE_FREE=0 VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_MODEL=$$@ VIEW_LIBRARY=$$(basename $$(notdir $$@)) \
	  VIEW_ODB=$(ORFS_RESULTS)/6_final.odb VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_SDC=$(VIEW_DIR)/$(1)_view.sdc \
	  VIEW_SPEF=$(VIEW_SPEF_$(2)) \
	  $(PNR_EXE) -exit -threads $(VIEW_THREADS) $(FLOW_ROOT)/flow/views.tcl > $(VIEW_DIR)/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rule,$(mode),$(corner)))))

view-lib: $(VIEW_MODELS)
view-lib-slow: $(call VIEW_MODEL,func,slow)
view-lib-fast: $(call VIEW_MODEL,func,fast)
view-lib-shift-slow: $(call VIEW_MODEL,shift,slow)
view-lib-shift-fast: $(call VIEW_MODEL,shift,fast)

view-gds: $(ORFS_RESULTS)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $(ORFS_RESULTS)/6_final.gds $(VIEW_DIR)/lufira_gcr.gds

view-netlist: $(VIEW_DIR)/lufira_gcr.v

$(VIEW_DIR)/lufira_gcr.v: $(ORFS_RESULTS)/6_final.v
	mkdir -p $(VIEW_DIR)
	cp $< $@

# The SPEF views hold the sign-off extraction of each corner.
view-spef: $(VIEW_DIR)/lufira_gcr_slow.spef $(VIEW_DIR)/lufira_gcr_fast.spef


# ============================================================================
# Abstract
# ============================================================================

VIEW_TECH_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEW_KEEPOUT   := $(shell sed -n 's/^export FLOOR_KEEPOUT *= *//p' $(FLOW_ROOT)/flow/config.mk)
VIEW_FREE      := TopMetal2 TopVia2
VIEW_OBSTRUCT  := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEW_LAYOUT    := $(ORFS_RESULTS)/6_final.odb

# The router's abstract gives the pins and the size. Its obstructions cover
# the whole die on every layer, so they are written again.
$(VIEW_DIR)/lufira_gcr_router.lef: $(VIEW_LAYOUT) $(FLOW_ROOT)/flow/abstract.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_ODB=$(VIEW_LAYOUT) ABSTRACT_LEF=$@ \
	  $(PNR_EXE) -exit -threads $(VIEW_THREADS) $(FLOW_ROOT)/flow/abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/abstract.log; rm -f $@; exit 1; }

$(VIEW_DIR)/lufira_gcr.lef: $(VIEW_DIR)/lufira_gcr_router.lef $(FLOW_ROOT)/scripts/abstract_lef.py
	@test -n "$(VIEW_KEEPOUT)" || { echo "no FLOOR_KEEPOUT in flow/config.mk"; exit 1; }
	python3 $(FLOW_ROOT)/scripts/abstract_lef.py --router-lef $< --tech-lef $(VIEW_TECH_LEF) \
	  --keepout $(VIEW_KEEPOUT) $(foreach layer,$(VIEW_FREE),--free-layer $(layer)) \
	  --layout $(VIEW_LAYOUT) --out $@

view-lef: $(VIEW_DIR)/lufira_gcr.lef

# ============================================================================
# Hand-off constraints
# ============================================================================

VIEW_STA          ?= sta
VIEW_NETLIST      := $(ORFS_RESULTS)/6_final.v
VIEW_COMMIT       ?= $(shell git -C $(FLOW_ROOT) rev-parse --short HEAD 2>/dev/null)
VIEW_TIMER        := FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

# Each mode at each grade: lufira_gcr_<mode>.sdc at the standard grade and
# lufira_gcr_<mode>_fast.sdc at the fast one.
VIEW_SDC     = $(VIEW_DIR)/lufira_gcr_$(1)$(call VIEW_GRADE_SUFFIX,$(2)).sdc
VIEW_SDC_LOG = $(VIEW_DIR)/handoff_$(1)$(call VIEW_GRADE_SUFFIX,$(2)).log
VIEW_SDCS    = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(call VIEW_SDC,$(mode),$(grade))))

# Two timer sessions for each mode, one for each corner, measure the mean
# clock arrival on that corner's sign-off extraction. tclsh then writes the
# port budgets as figures.
# $(1) mode, $(2) grade
define view_sdc_rule
$(call VIEW_SDC,$(1),$(2)): $(FLOW_ROOT)/constraints/$(1).sdc $(VIEW_CONFIG_$(2)) $(VIEW_NETLIST) \
                            $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(FLOW_ROOT)/scripts/handoff_sdc.tcl
	@test -n "$(VIEW_PERIOD_$(2))" || { echo "no CORE_PERIOD_NS in $(VIEW_CONFIG_$(2))"; exit 1; }
	mkdir -p $(VIEW_DIR)
	rm -f $(call VIEW_SDC_LOG,$(1),$(2))
	for pair in slow:$(VIEW_SPEF_slow) fast:$(VIEW_SPEF_fast); do \
	  $(VIEW_TIMER) CORE_PERIOD_NS=$(VIEW_PERIOD_$(2)) HANDOFF_MODE=$(1) HANDOFF_SDC=$(FLOW_ROOT)/constraints/$(1).sdc \
	    HANDOFF_OUT=$$@ HANDOFF_NETLIST=$(VIEW_NETLIST) HANDOFF_CORNER=$$$${pair%%:*} HANDOFF_SPEF=$$$${pair#*:} \
	    $(VIEW_STA) -no_init -no_splash -threads $(VIEW_THREADS) -exit $(FLOW_ROOT)/scripts/handoff_sdc.tcl \
	    >> $(call VIEW_SDC_LOG,$(1),$(2)) 2>&1 || { tail -20 $(call VIEW_SDC_LOG,$(1),$(2)); rm -f $$@; exit 1; }; \
	done
	HANDOFF_MODE=$(1) HANDOFF_PERIOD=$(VIEW_PERIOD_$(2)) HANDOFF_OUT=$$@ HANDOFF_NETLIST=$(VIEW_NETLIST) \
	  HANDOFF_LAYOUT=$(VIEW_LAYOUT) HANDOFF_SPEF_slow=$(VIEW_SPEF_slow) HANDOFF_SPEF_fast=$(VIEW_SPEF_fast) \
	  VIEW_COMMIT=$(VIEW_COMMIT) tclsh $(FLOW_ROOT)/scripts/handoff_sdc.tcl >> $(call VIEW_SDC_LOG,$(1),$(2)) 2>&1 \
	  || { tail -20 $(call VIEW_SDC_LOG,$(1),$(2)); rm -f $$@; exit 1; }
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rule,$(mode),$(grade)))))

view-sdc: $(VIEW_SDCS)

# ============================================================================
# Scan chains
# ============================================================================

# The table takes the mode holds of scan_mode and scan_en from the hand-off
# constraints.
$(VIEW_DIR)/lufira_gcr_scan.csv: $(VIEW_LAYOUT) $(VIEW_DIR)/lufira_gcr_func.sdc $(VIEW_DIR)/lufira_gcr_shift.sdc \
                                 $(FLOW_ROOT)/scripts/scan_chains.tcl
	SCAN_ODB=$(VIEW_LAYOUT) SCAN_TABLE=$@ SCAN_FUNC_SDC=$(VIEW_DIR)/lufira_gcr_func.sdc \
	  SCAN_SHIFT_SDC=$(VIEW_DIR)/lufira_gcr_shift.sdc \
	  $(PNR_EXE) -exit -threads $(VIEW_THREADS) $(FLOW_ROOT)/scripts/scan_chains.tcl > $(VIEW_DIR)/scan_chains.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/scan_chains.log; rm -f $@; exit 1; }
	tail -1 $(VIEW_DIR)/scan_chains.log

$(VIEW_DIR)/lufira_gcr_scan.def: $(VIEW_DIR)/lufira_gcr_scan.csv $(FLOW_ROOT)/scripts/scan_chains.py
	python3 $(FLOW_ROOT)/scripts/scan_chains.py def --table $< --out $@

view-scan: $(VIEW_DIR)/lufira_gcr_scan.csv $(VIEW_DIR)/lufira_gcr_scan.def

# ============================================================================
# Read-back checks
# ============================================================================

VIEW_CHECK_LEF = python3 $(FLOW_ROOT)/scripts/check_lef.py --def $(ORFS_RESULTS)/6_final.def \
	--tech-lef $(VIEW_TECH_LEF) --keepout $(VIEW_KEEPOUT) \
	$(foreach layer,$(VIEW_FREE),--free-layer $(layer)) $(foreach layer,$(VIEW_OBSTRUCT),--obstruct $(layer))
VIEW_CHECK_SDC = $(VIEW_TIMER) python3 $(FLOW_ROOT)/scripts/check_handoff_sdc.py --netlist $(VIEW_NETLIST) \
	--spef-slow $(VIEW_SPEF_slow) --spef-fast $(VIEW_SPEF_fast) --sta $(VIEW_STA) --threads $(VIEW_THREADS)
VIEW_CHECK_SCAN = python3 $(FLOW_ROOT)/scripts/scan_chains.py check
# The models' form; make liberty-check compares their timing with the block's.
VIEW_CHECK_MODELS = python3 $(FLOW_ROOT)/scripts/check_models.py --netlist $(VIEW_DIR)/lufira_gcr.v \
	$(foreach mode,$(VIEW_MODES),--sdc $(mode) $(VIEW_DIR)/lufira_gcr_$(mode).sdc)
VIEW_MODEL_ARGS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--model $(mode) $(corner) $(call VIEW_MODEL,$(mode),$(corner))))

# Every check runs, and any failure fails the target. Each hand-off SDC
# must also hold its grade's core period.
views-check: $(VIEW_DIR)/lufira_gcr.lef $(VIEW_SDCS) $(VIEW_DIR)/lufira_gcr_scan.csv $(VIEW_DIR)/lufira_gcr.v $(VIEW_MODELS)
	status=0; \
	$(VIEW_CHECK_LEF) --lef $(VIEW_DIR)/lufira_gcr.lef || status=1; \
	$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES), \
	  $(VIEW_CHECK_SDC) --core-period $(VIEW_PERIOD_$(grade)) --sdc $(call VIEW_SDC,$(mode),$(grade)) \
	    --slack $(call VIEW_SDC,$(mode),$(grade)).slack \
	    --log $(VIEW_DIR)/check_sdc_$(mode)$(call VIEW_GRADE_SUFFIX,$(grade)).log || status=1;)) \
	$(VIEW_CHECK_SCAN) --table $(VIEW_DIR)/lufira_gcr_scan.csv --netlist $(VIEW_DIR)/lufira_gcr.v || status=1; \
	$(VIEW_CHECK_MODELS) $(VIEW_MODEL_ARGS) || status=1; \
	exit $$status

# Damaged copies of the views, each of which its check must fail.
views-check-faults: $(VIEW_DIR)/lufira_gcr.lef $(VIEW_DIR)/lufira_gcr_router.lef $(VIEW_SDCS) \
                    $(VIEW_DIR)/lufira_gcr_scan.csv $(VIEW_DIR)/lufira_gcr.v $(VIEW_MODELS)
	python3 $(FLOW_ROOT)/tests/views/view_faults.py --views $(VIEW_DIR) --out $(VIEW_DIR)/faults \
	  --check-lef "$(VIEW_CHECK_LEF)" --check-scan "$(VIEW_CHECK_SCAN)" \
	  --check-sdc "$(VIEW_CHECK_SDC) --core-period $(VIEW_PERIOD_standard)" \
	  --check-sdc-fast "$(VIEW_CHECK_SDC) --core-period $(VIEW_PERIOD_fast)" \
	  --check-models "$(VIEW_CHECK_MODELS)" $(VIEW_MODEL_ARGS)
