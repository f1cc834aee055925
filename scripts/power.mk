# ============================================================================
# power.mk : sign-off power by unit and kind, repair census
# ============================================================================

POWER_DIR          ?= $(FLOW_ROOT)/build/power
POWER_REPORT       ?= $(FLOW_ROOT)/build/signoff/lufira_gcr/power/instances.tsv
POWER_NETLIST      ?= $(ORFS_RESULTS)/6_final.v
POWER_FIGURES      ?= $(FLOW_ROOT)/build/signoff/lufira_gcr/report.json
POWER_LIBERTY      ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib \
                      $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_AREA_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
                      $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
POWER_JOBS         ?= 2

POWER_INPUTS       =  $(POWER_REPORT) $(POWER_NETLIST) $(POWER_FIGURES) $(foreach lib,$(POWER_LIBERTY),--liberty $(lib)) \
                      $(foreach lib,$(POWER_AREA_LIBERTY),--area-liberty $(lib))

.PHONY: power-units power-units-fault

# ============================================================================
# Table
# ============================================================================

power-units:
	mkdir -p $(POWER_DIR)
	python3 $(FLOW_ROOT)/scripts/power_units.py $(POWER_INPUTS) --out $(POWER_DIR)

# ============================================================================
# Fault runs
# ============================================================================

# Each damaged copy is written under faults/ and must be rejected with its
# own message. The copies of a case that passes are deleted, its log is kept.
power-units-fault:
	mkdir -p $(POWER_DIR)/faults
	python3 $(FLOW_ROOT)/tests/power/power_units_fault.py --script $(FLOW_ROOT)/scripts/power_units.py \
	  $(POWER_INPUTS) --out $(POWER_DIR)/faults --jobs $(POWER_JOBS)
