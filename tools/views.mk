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

.PHONY: views view-gds view-lef view-lib-slow view-lib-fast view-netlist view-spef view-sdc

views: view-gds view-lef view-lib-slow view-lib-fast view-netlist view-spef view-sdc
	ls -l $(VIEW_DIR)

$(VIEW_DIR)/func_view.sdc: $(FLOW_SDC)
	mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $@

# The router writes the timing models and the abstract from its own database,
# a session for each corner.
$(VIEW_DIR)/lufira_gcr_%.lib: $(ORFS_RESULTS)/6_final.odb $(VIEW_DIR)/func_view.sdc $(FLOW_ROOT)/flow/views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(ORFS_RESULTS)/6_final.odb \
	  VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEW_DIR)/func_view.sdc VIEW_SPEF=$(ORFS_RESULTS)/6_final.spef \
	  $(PNR_EXE) -exit -threads $(FLOW_CORES) $(FLOW_ROOT)/flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }

view-lib-slow: $(VIEW_DIR)/lufira_gcr_slow.lib
view-lib-fast: $(VIEW_DIR)/lufira_gcr_fast.lib
view-lef: view-lib-slow
	test -s $(VIEW_DIR)/lufira_gcr.lef

view-gds: final
	mkdir -p $(VIEW_DIR)
	cp $(ORFS_RESULTS)/6_final.gds $(VIEW_DIR)/lufira_gcr.gds

view-netlist: final
	mkdir -p $(VIEW_DIR)
	cp $(ORFS_RESULTS)/6_final.v $(VIEW_DIR)/lufira_gcr.v

view-spef: final
	mkdir -p $(VIEW_DIR)
	cp $(ORFS_RESULTS)/6_final.spef $(VIEW_DIR)/lufira_gcr.spef

view-sdc:
	mkdir -p $(VIEW_DIR)
	cp $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc $(VIEW_DIR)/
