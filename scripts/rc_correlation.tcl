# ============================================================================
# rc_correlation.tcl : estimated against extracted setup slack
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "rc_correlation: $name is not set"
    exit 1
  }
  return $default
}

set kind    [setting RC_KIND]
set out_dir [setting RC_OUT]
file mkdir $out_dir
set endpoint_file $out_dir/endpoints.txt

# ============================================================================
# Summary
# ============================================================================

# Runs in plain Tcl, from the slack files of the three timing sessions.
proc read_slacks {path} {
  if {![file exists $path]} {
    puts "rc_correlation: no slack file $path"
    exit 1
  }
  set handle [open $path]
  set slacks [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)$} $line -> endpoint slack]} {
      dict set slacks $endpoint $slack
    }
  }
  close $handle
  return $slacks
}

if {$kind eq "summary"} {
  set bound_mean   [setting RC_BOUND_MEAN_NS]
  set bound_spread [setting RC_BOUND_SPREAD_NS]
  set label        [setting RC_LABEL rc]
  set extracted    [read_slacks $endpoint_file]
  set estimates    {global_route placement}
  foreach estimate $estimates {
    set slacks($estimate) [read_slacks $out_dir/$estimate.txt]
  }

  set table [open $out_dir/correlation.txt w]
  puts $table [format "%-56s %10s %10s %10s" endpoint extraction global_route placement]
  set count 0
  foreach estimate $estimates {
    set sum($estimate) 0.0
    set square($estimate) 0.0
    set largest($estimate) 0.0
  }
  dict for {endpoint slack} $extracted {
    set row [format "%-56s %10.4f" $endpoint $slack]
    foreach estimate $estimates {
      if {![dict exists $slacks($estimate) $endpoint]} {
        puts "rc_correlation: $estimate has no slack for $endpoint"
        exit 1
      }
      set value [dict get $slacks($estimate) $endpoint]
      set difference [expr {$value - $slack}]
      set sum($estimate) [expr {$sum($estimate) + $difference}]
      set square($estimate) [expr {$square($estimate) + $difference * $difference}]
      if {abs($difference) > abs($largest($estimate))} {
        set largest($estimate) $difference
      }
      append row [format " %10.4f" $value]
    }
    puts $table $row
    incr count
  }
  close $table
  if {$count == 0} {
    puts "rc_correlation: no endpoints in $endpoint_file"
    exit 1
  }

  # Bounds hold for the global-route estimate, which repair after global
  # routing acts on. The placement estimate is reported beside it.
  set failed 0
  set summary [open $out_dir/summary.txt w]
  foreach estimate $estimates {
    set mean [expr {$sum($estimate) / $count}]
    set spread [expr {sqrt(max(0.0, $square($estimate) / $count - $mean * $mean))}]
    set verdict ""
    if {$estimate eq "global_route"} {
      if {abs($mean) > $bound_mean || $spread > $bound_spread} {
        set verdict " FAIL (bound: |mean| $bound_mean, spread $bound_spread ns)"
        set failed 1
      } else {
        set verdict " pass (bound: |mean| $bound_mean, spread $bound_spread ns)"
      }
    }
    set line [format "rc_correlation %s %-12s %d endpoints: estimate - extraction mean %+.4f ns, spread (sd) %.4f ns, largest %+.4f ns%s" \
      $label $estimate $count $mean $spread $largest($estimate) $verdict]
    puts $line
    puts $summary $line
  }
  close $summary
  exit $failed
}

# ============================================================================
# Libraries and database
# ============================================================================

# One corner for each session, since delays of several corners in one
# session mix.
define_corners slow
set ::env(CORNERS) slow

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -corner slow $platform/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db [setting RC_ODB]

# Constraints at CORE_PERIOD_NS
set root [file dirname [file dirname [file normalize [info script]]]]
setting CORE_PERIOD_NS
set ::clock_tree_built 1
source $root/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# ============================================================================
# Parasitics
# ============================================================================

# The final wires are dropped before an estimate, so that the global router
# and the estimates see the placed cells alone, as in the flow.
proc drop_wires {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "rc_correlation: dropped the wires of $dropped nets"
}

switch $kind {
  extraction {
    read_spef [setting RC_SPEF]
  }
  global_route {
    drop_wires
    source [setting RC_FILE]
    source $root/flow/grt_layers.tcl
    pin_access
    global_route -congestion_report_file $out_dir/congestion.rpt {*}[setting RC_GRT_ARGS]
    estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
  }
  placement {
    drop_wires
    source [setting RC_FILE]
    estimate_parasitics -placement -spef_file $out_dir/placement.spef
  }
  default {
    puts "rc_correlation: unknown RC_KIND $kind"
    exit 1
  }
}

# The port budgets count from the mean clock arrival at the time the
# constraints are read, so they are read again on the session's own wires,
# as sign-off reads them after its extraction.
source $root/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# Estimates may be read with the flow's sign-off aim (RC_AIM_TCL); the
# extraction is read as sign-off reads it.
if {$kind ne "extraction" && [info exists ::env(RC_AIM_TCL)] && $::env(RC_AIM_TCL) ne ""} {
  source $::env(RC_AIM_TCL)
}

# ============================================================================
# Endpoint slack
# ============================================================================

proc find_endpoint {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    puts "rc_correlation: no endpoint $name"
    exit 1
  }
  return $pin
}

# The worst endpoints are picked by the extracted slack, one path each.
if {$kind eq "extraction"} {
  set count [setting RC_ENDPOINT_COUNT 200]
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set handle [open $endpoint_file w]
  set seen [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    puts $handle [format "%s %.4f" $endpoint [get_property [find_endpoint $endpoint] slack_max]]
    if {[dict size $seen] == $count} {
      break
    }
  }
  close $handle
  puts "rc_correlation: wrote [dict size $seen] endpoints to $endpoint_file"
  report_worst_slack -max -digits 4
  exit 0
}

set handle [open $endpoint_file]
set endpoints {}
foreach line [split [string trim [read $handle]] "\n"] {
  lappend endpoints [lindex [split $line " "] 0]
}
close $handle

set result [open $out_dir/$kind.txt w]
foreach endpoint $endpoints {
  set slack [get_property [find_endpoint $endpoint] slack_max]
  puts $result [format "%s %.4f" $endpoint $slack]
}
close $result
report_worst_slack -max -digits 4
puts "rc_correlation: wrote $out_dir/$kind.txt"
