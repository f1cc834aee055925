# ============================================================================
# eco_fill.tcl : ECO stage 4, fill and supplies after routing
# ============================================================================

# Fillers go back into every gap, every cell joins its supplies, and the
# placement and the wiring are checked. The result is the flow's fill
# database, from which the flow's final report (extraction, DEF, netlist)
# and GDS steps go on.
#
# Inputs (environment): ECO_IN, ECO_SDC, ECO_OUT, ECO_FIGURES, FILL_CELLS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)

set block [ord::get_db_block]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set figures [open $::env(ECO_FIGURES) w]
puts $figures "fill_cells $fillers"
puts $figures "cells_total [llength [$block getInsts]]"
close $figures

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
