# ============================================================================
# clear_paths.tcl : slack at the error counters and read-data bits
# ============================================================================

set netlist $::env(CLEAR_NETLIST)
set spef    $::env(CLEAR_SPEF)
set corner  $::env(CLEAR_CORNER)
set report  $::env(CLEAR_REPORT)
set label   $::env(CLEAR_LABEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Libraries of the corner alone
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_lib sram_corner
read_liberty $platform/$cell_lib.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_${sram_corner}.lib
}

# Routed design
read_verilog $netlist
link_design lufira_gcr
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Groups of endpoints
set groups {
  ecc_corr   {u_regs.ecc_corr_count*}
  ecc_uncorr {u_regs.ecc_uncorr_count*}
  rdata_8_9  {u_regs.bus_rdata[8]* u_regs.bus_rdata[9]*}
}

set out [open $report w]
puts $out [format "%-8s %-6s %-11s %6s %10s %10s  %s" release corner group flops setup_ns hold_ns worst_setup_endpoint]
set missing 0
foreach {group patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
    }
  }
  if {![llength $pins]} {
    puts $out "$label $corner $group: no D pins found"
    incr missing
    continue
  }
  set setup 1e9
  set hold 1e9
  set worst ""
  foreach pin $pins {
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s eq "" || $h eq ""} {
      puts $out "$label $corner $group: no slack at [get_full_name $pin]"
      incr missing
      continue
    }
    if {$s < $setup} {
      set setup $s
      set worst [get_full_name $pin]
    }
    set hold [expr {min($hold, $h)}]
  }
  puts $out [format "%-8s %-6s %-11s %6d %10.3f %10.3f  %s" $label $corner $group [llength $pins] $setup $hold $worst]
}
close $out
if {$missing} {
  exit 1
}
