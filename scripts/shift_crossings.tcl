# ============================================================================
# shift_crossings.tcl : shift-mode hold of the register port crossings
# ============================================================================

set netlist   $::env(CROSS_NETLIST)
set spef      $::env(CROSS_SPEF)
set sdc_files $::env(CROSS_SDC)
set report    $::env(CROSS_REPORT)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ============================================================================
# Fast corner, routed design
# ============================================================================

read_liberty $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_fast_1p32V_m55C.lib
}
read_verilog $netlist
link_design lufira_gcr
read_spef $spef

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ============================================================================
# Crossings
# ============================================================================

# Every path from one clock's registers to the other's is a register port
# crossing, since the two clocks share no other logic.
set out [open $report w]
puts $out "corner fast_1p32V_m40C, parasitics [file tail $spef]"
set status PASS
foreach {from to} {reg_clk core_clk core_clk reg_clk} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
               -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $out "$from -> $to: no path found"
    set status FAIL
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  set slack [expr {[$worst slack] * 1e9}]
  set failing [llength [lmap path $paths { if {[$path slack] >= 0} continue; set path }]]
  puts $out [format "%-8s -> %-8s hold, %3d endpoints, worst %+.3f ns at %s, %d failing" \
               $from $to [llength $paths] $slack [get_full_name [$worst pin]] $failing]
  if {$slack < 0} {
    set status FAIL
  }
}
puts $out "SHIFT CROSSINGS $status"
close $out
