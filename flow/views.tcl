# ============================================================================
# views.tcl : timing model of the routed block, one mode at one corner
# ============================================================================

# One corner per session: with several corners loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.
# One mode per session too: the mode is the SDC that the session reads, and
# the model holds that mode's arcs alone (tools/views.mk).
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set model   $::env(VIEW_MODEL)
set library $::env(VIEW_LIBRARY)

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The view's SDC is the mode's sign-off SDC without set_driving_cell, which
# would otherwise be counted into every arc of the model.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The corner's own parasitics from the sign-off extraction
read_spef $::env(VIEW_SPEF)

file delete -force $model
write_timing_model -library_name $library $model
if {![file exists $model] || [file size $model] == 0} {
  error "no timing model written for mode $mode at $corner"
}
puts "timing model of mode $mode at $corner: $model (library $library)"
