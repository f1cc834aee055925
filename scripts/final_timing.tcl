# ============================================================================
# final_timing.tcl : routed timing at one corner for the flow check
# ============================================================================

set results  $::env(TIMING_RESULTS)
set corner   $::env(TIMING_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ============================================================================
# Libraries
# ============================================================================

set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_lib sram_corner
read_liberty $platform/$cell_lib.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_${sram_corner}.lib
}


# ============================================================================
# Routed design
# ============================================================================

read_verilog $results/6_final.v
link_design lufira_gcr
# The written constraints name the slow library in set_driving_cell. A second
# library of the same cells would give the fast corner slow delays, so the
# name is changed to the corner's own library in a copy.
set sdc_in [open $results/6_final.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file [file join [pwd] final_timing_$corner.sdc]
if {[info exists ::env(TIMING_WORK)]} {
  set sdc_file [file join $::env(TIMING_WORK) final_timing_$corner.sdc]
}
set sdc_out [open $sdc_file w]
puts $sdc_out [string map [list sg13g2_stdcell_slow_1p08V_125C $cell_lib] $sdc_text]
close $sdc_out
read_sdc $sdc_file
read_spef $results/6_final.spef

# ============================================================================
# Figures
# ============================================================================

puts "corner $corner"
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4
check_setup -unconstrained_endpoints
puts "timing report done"
