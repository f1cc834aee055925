# ============================================================================
# slew_histogram.tcl : data-pin slews of the routed design at one corner
# ============================================================================

set netlist $::env(SLEW_NETLIST)
set spef    $::env(SLEW_SPEF)
set corner  $::env(SLEW_CORNER)
set bounds  $::env(SLEW_BOUNDS)
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_lib sram_corner
read_liberty $lib_dir/$cell_lib.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_${sram_corner}.lib
}
read_verilog $netlist
link_design lufira_gcr
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Pins over each bound, counted as the timer's slew check counts its
# violators with the bound set on the design.
puts "corner $corner  netlist $netlist"
foreach bound $bounds {
  set_max_transition $bound [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  puts [format "SLEW over %5.2f ns: %6d pins" $bound [regexp -all -line {VIOLATED} $text]]
}
