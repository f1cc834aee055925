# ============================================================================
# enable_nets.tcl : enable nets, broadcast nets and unit gates at one corner
# ============================================================================

set netlist    $::env(NETS_NETLIST)
set spef       $::env(NETS_SPEF)
set sdc_files  $::env(NETS_SDC)
set corner     $::env(NETS_CORNER)
set report     $::env(NETS_REPORT)
set slew_limit $::env(NETS_GATE_SLEW_LIMIT)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ============================================================================
# Libraries
# ============================================================================

# Only the corner's own libraries are read. A library read later that holds
# the same cells takes over their delays, even where cells link to the first.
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

read_verilog $netlist
link_design lufira_gcr
read_spef $spef

# ============================================================================
# Constraints, exceptions held back
# ============================================================================

# Each exception is recorded and applied only after the groups have been
# tested against it, because a false path hides the very paths to be found.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set held {}
foreach command $exception_commands {
  rename $command real_$command
  proc $command {args} "lappend ::held \[list $command \$args\]"
}

# The port budgets count from the mean arrival of the built clock tree.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ============================================================================
# Groups
# ============================================================================

set groups {
  sample_en          {sample_en}
  en_q_ch0           {u_ch0.en_q}
  en_q_ch1           {u_ch1.en_q}
  broadcast_ch0      {u_ch0.u_est.broadcast_*}
  broadcast_ch1      {u_ch1.u_est.broadcast_*}
  error_sign_ch0     {u_ch0.u_lms.error_negative* u_ch0.u_lms.error_nonzero*}
  error_sign_ch1     {u_ch1.u_lms.error_negative* u_ch1.u_lms.error_nonzero*}
  y_fanout_ch0       {u_ch0.u_filter.y[*]}
  y_fanout_ch1       {u_ch1.u_filter.y[*]}
  sram_inputs        {pins */A_ADDR[*] */A_MEN */A_REN */B_ADDR[*] */B_DIN[*] */B_MEN */B_WEN}
  gate_enables       {gates}
  video_outputs      {ports video_valid video_ch0[*] video_ch1[*]}
  reg_outputs        {ports reg_ack reg_rdata[*]}
  scan_outputs       {ports scan_out[*]}
}

# A tie cell's net never switches, so it joins no group.
proc tied {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_name [get_property [$pin instance] liberty_cell]]]} {
      return 1
    }
  }
  return 0
}

# The named nets, the nets into the named pins or into every clock gate's
# enable, and every net that a buffer or inverter copies them to.
proc group_nets {patterns} {
  set found {}
  set nets {}
  if {[lindex $patterns 0] eq "pins"} {
    foreach pattern [lrange $patterns 1 end] {
      lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet $pattern]]
    }
  } elseif {[lindex $patterns 0] eq "ports"} {
    # An output port's net, and the net into the buffer or inverter that
    # drives it, so that the port's edge and its driver's input edge count.
    foreach pattern [lrange $patterns 1 end] {
      foreach port [get_ports -quiet $pattern] {
        set net [get_nets -quiet [get_full_name $port]]
        if {$net eq ""} {
          puts "enable nets: no net for port [get_full_name $port]"
          exit 1
        }
        lappend nets $net
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          set cell [get_property [$driver instance] liberty_cell]
          if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
          foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
            set into [get_nets -quiet -of_objects $input]
            if {$into ne ""} {
              lappend nets $into
            }
          }
        }
      }
    }
  } elseif {$patterns eq "gates"} {
    set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
    lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GATE"]]
  } else {
    foreach pattern $patterns {
      lappend nets {*}[get_nets -quiet $pattern]
    }
  }
  foreach net $nets {
    if {![tied $net]} {
      dict set found [get_full_name $net] $net
    }
  }
  set pending [dict values $found]
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_property [$pin instance] liberty_cell]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
        foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          set copy [get_nets -quiet -of_objects $out]
          if {$copy ne "" && ![dict exists $found [get_full_name $copy]]} {
            dict set found [get_full_name $copy] $copy
            lappend next $copy
          }
        }
      }
    }
    set pending $next
  }
  dict values $found
}

# Every path through a net passes one of its loads. Searches go through these
# pins, because -through with nets next to -from crashed this timer.
proc load_pins {nets} {
  get_pins -quiet -of_objects $nets -filter "direction == input"
}

proc worst_slack {delay pins} {
  set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  sta::time_sta_ui [[lindex $ends 0] slack]
}

proc worst_transition {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      foreach property {slew_max} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $worst} {
          set worst $value
        }
      }
    }
    foreach port [get_ports -quiet [get_full_name $net]] {
      foreach property {slew_max} {
        set value [get_property $port $property]
        if {$value ne "" && $value > $worst} {
          set worst $value
        }
      }
    }
  }
  return $worst
}

# ============================================================================
# Exceptions over the groups
# ============================================================================

# Nets in an exception are searched through their loads, as above.
proc through_pins {objects} {
  set found {}
  foreach object $objects {
    if {[string match *_p_Net $object]} {
      lappend found {*}[load_pins $object]
    } else {
      lappend found $object
    }
  }
  return $found
}

# The paths of one exception, searched with the group's nets as one more
# -through at every place in the exception's own -through order.
proc covers {exception pins} {
  lassign $exception command arguments
  set from {}
  set to {}
  set throughs {}
  set delay min_max
  if {$command eq "set_max_delay"} { set delay max }
  if {$command eq "set_min_delay"} { set delay min }
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -rise_from - -fall_from { lappend from {*}[lindex $arguments [incr i]] }
      -to - -rise_to - -fall_to { lappend to {*}[lindex $arguments [incr i]] }
      -through - -rise_through - -fall_through { lappend throughs [lindex $arguments [incr i]] }
      -setup { set delay max }
      -hold { set delay min }
      -comment { incr i }
    }
  }
  set from [through_pins $from]
  set to [through_pins $to]
  set throughs [lmap through $throughs { through_pins $through }]
  set options {}
  if {[llength $from]} { lappend options -from $from }
  if {[llength $to]} { lappend options -to $to }
  for {set place 0} {$place <= [llength $throughs]} {incr place} {
    set order [linsert $throughs $place $pins]
    set through_options {}
    foreach through $order {
      lappend through_options -through $through
    }
    if {[llength [find_timing_paths -path_delay $delay {*}$options {*}$through_options -group_path_count 1]]} {
      return 1
    }
  }
  return 0
}

# An exception for the report, with object names in place of handles
proc describe {exception} {
  lassign $exception command arguments
  set words [list $command]
  foreach word $arguments {
    set names {}
    foreach object $word {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
        lappend names [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
      }
    }
    if {![llength $names]} {
      lappend words $word
    } elseif {[llength $names] == 1} {
      lappend words [lindex $names 0]
    } else {
      lappend words "\[[lindex $names 0] and [expr {[llength $names] - 1}] more\]"
    }
  }
  join $words
}

set rows {}
set failed 0
foreach {group patterns} $groups {
  set nets [group_nets $patterns]
  set found {}
  # An output port group holds the launching register's own net where no
  # buffer stands between, and that register's functional paths keep the
  # exceptions of their crossing (chain 15 ends on the register port's
  # command words), so port groups are judged on their edges and slack alone.
  if {[llength $nets] && [lindex $patterns 0] ne "ports"} {
    foreach exception $held {
      if {[covers $exception [load_pins $nets]]} {
        lappend found [describe $exception]
      }
    }
  }
  dict set rows $group [list $nets $found]
}

# ============================================================================
# Slack and transition with every exception in place
# ============================================================================

foreach command $exception_commands {
  rename $command {}
  rename real_$command $command
}
foreach exception $held {
  [lindex $exception 0] {*}[lindex $exception 1]
}

# ============================================================================
# Unit clock gates
# ============================================================================

set units {u_sel u_regs u_ch0.u_est u_ch1.u_est u_ch0.u_place u_ch1.u_place}

proc gate_slack {delay pin} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  sta::time_sta_ui [[lindex $ends 0] slack]
}

set gate_rows {}
foreach unit $units {
  set name $unit.u_cg_unit.u_cell
  set cell [get_cells -quiet $name]
  set pin [get_pins -quiet $name/GATE]
  if {$cell eq "" || $pin eq ""} {
    lappend gate_rows [list $unit - "" "" ""]
    continue
  }
  lappend gate_rows [list $unit [get_name [get_property $cell liberty_cell]] \
    [gate_slack max $pin] [gate_slack min $pin] [get_property $pin slew_max]]
}

# A figure to a fixed number of places. The format goes through if and not
# expr, which would turn 4.3600 back into 4.36.
proc shown {value {places 4}} {
  if {[string is double -strict $value]} {
    return [format %.${places}f $value]
  }
  return "-"
}

set out [open $report w]
puts $out "corner $corner  netlist $netlist"
puts $out "parasitics $spef"
puts $out "exceptions in the constraints: [llength $held]"
puts $out ""
puts $out [format "%-16s %6s %12s %12s %12s  %s" group nets "setup ns" "hold ns" "slew ns" exceptions]
foreach {group patterns} $groups {
  lassign [dict get $rows $group] nets found
  if {![llength $nets]} {
    puts $out [format "%-16s %6d %12s %12s %12s  %s" $group 0 - - - "no net matches $patterns"]
    incr failed
    continue
  }
  set setup [worst_slack max [load_pins $nets]]
  set hold [worst_slack min [load_pins $nets]]
  set slew [worst_transition $nets]
  set marks {}
  foreach {figure value} [list setup $setup hold $hold] {
    if {$value eq ""} {
      lappend marks "no $figure path"
    } elseif {$value < 0} {
      lappend marks "negative $figure slack"
    }
  }
  if {[string is double -strict $slew_limit] && $slew > $slew_limit} {
    lappend marks [format "transition %.4f ns over %s ns" $slew $slew_limit]
  }
  if {[llength $found]} {
    lappend marks "covered by [join $found {; }]"
  }
  set shown [lmap value [list $setup $hold $slew] { shown $value }]
  puts $out [format "%-16s %6d %12s %12s %12s  %s" $group [llength $nets] {*}$shown \
    [expr {[llength $found] ? [llength $found] : "none"}]]
  foreach mark $marks {
    puts $out "  FAIL $group: $mark"
    incr failed
  }
}

puts $out ""
puts $out "unit gate enable (GATE pin), transition bound $slew_limit ns"
puts $out [format "UNIT %-16s %-6s %-16s %10s %10s %10s" gate corner cell "setup ns" "hold ns" "slew ns"]
if {![string is double -strict $slew_limit]} {
  puts $out "  FAIL unit gates: no transition bound"
  incr failed
}
foreach row $gate_rows {
  lassign $row unit cell setup hold slew
  if {$cell eq "-"} {
    puts $out [format "UNIT %-16s %-6s %-16s %10s %10s %10s" $unit $corner - - - -]
    puts $out "  FAIL gate $unit: no $unit.u_cg_unit.u_cell/GATE in the netlist"
    incr failed
    continue
  }
  set marks {}
  foreach {figure value} [list setup $setup hold $hold] {
    if {$value eq ""} {
      lappend marks "no $figure path"
    } elseif {$value < 0} {
      lappend marks "negative $figure slack"
    }
  }
  if {![string is double -strict $slew]} {
    lappend marks "no transition"
  } elseif {[string is double -strict $slew_limit] && $slew > $slew_limit} {
    lappend marks [format "transition %.4f ns over %s ns" $slew $slew_limit]
  }
  set shown [lmap value [list $setup $hold $slew] { shown $value 3 }]
  puts $out [format "UNIT %-16s %-6s %-16s %10s %10s %10s" $unit $corner $cell {*}$shown]
  foreach mark $marks {
    puts $out "  FAIL gate $unit: $mark"
    incr failed
  }
}

puts $out ""
puts $out [expr {$failed ? "ENABLE NETS FAIL ($failed)" : "ENABLE NETS PASS"}]
close $out
exit [expr {$failed ? 1 : 0}]
