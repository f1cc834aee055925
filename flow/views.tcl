# ============================================================================
# views.tcl : timing view and abstract of the routed block
# ============================================================================

# One corner per session: with several corners loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The view's SDC has no set_driving_cell, which would otherwise be counted
# into every arc of the model.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name lufira_gcr_$corner $out/lufira_gcr_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/lufira_gcr.lef
}
