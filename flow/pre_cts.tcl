# ============================================================================
# pre_cts.tcl : spare cells, unit clock gates among their flops, SRAM plan
# ============================================================================

# Spares come first, so that the tree builder clocks the spare flops, and
# the gates are legalized together with them.
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/cts_gates.tcl
source $::env(FLOW_DIR)/cts_sram_advance.tcl
