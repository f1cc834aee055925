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

# The constraints name the slow library in set_driving_cell. Cells link to the
# library read first, so the slow one is read last only to serve that name.
if {$corner ne "slow"} {
  read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
}

# ============================================================================
# Routed design
# ============================================================================

read_verilog $results/6_final.v
link_design lufira_gcr
read_sdc $results/6_final.sdc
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
