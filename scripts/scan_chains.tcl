# ============================================================================
# scan_chains.tcl : scan chain table traced in the routed database
# ============================================================================

# Each chain is followed from its scan_in port, through buffers and hold
# cells, from one scan input (SCD) to the next flop's Q, to its scan_out
# port. The clock of every flop is traced back to its port.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# ============================================================================
# Mode holds from the hand-off constraints
# ============================================================================

# A port that the mode leaves free, with an input delay in place of a hold,
# is written as free: shift mode times scan_en between shift and capture.
proc case_values {sdc_file} {
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set found {}
  foreach port {scan_mode scan_en} {
    set ports "\\\[get_ports \\{?$port\\}?\\\]"
    if {[regexp "set_case_analysis (\[01\]) $ports" $text -> value]} {
      dict set found $port $value
    } elseif {[regexp -line "^set_input_delay .*-max .*$ports" $text]} {
      dict set found $port free
    } else {
      error "scan chains: $sdc_file neither holds $port nor gives it an input delay"
    }
  }
  return $found
}
set func_holds  [case_values $::env(SCAN_FUNC_SDC)]
set shift_holds [case_values $::env(SCAN_SHIFT_SDC)]

# ============================================================================
# Tracing
# ============================================================================

# Cells that repair and hold fixing leave on a chain. Repair also reuses
# inverter pairs of the functional logic as buffers, so inverters are
# followed too and their count is kept.
proc passes {inst} {
  regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]
}

proc inverts {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc signal_output {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "scan chains: [plain_name $inst] has [llength $found] signal outputs"
  }
  lindex $found 0
}

# Scan inputs and ports reached from a net through passing cells, each
# with the number of inverters on the way
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inversions]
      } elseif {[passes $inst]} {
        lappend nets [list [[signal_output $inst] getNet] [expr {$inversions + [inverts $inst]}]]
      }
    }
  }
  return $found
}

# Clock port of a clock pin, back through buffers and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs [lmap candidate [$inst getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : [continue]}
      }]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# ============================================================================
# Chains
# ============================================================================

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chain_ports $chain
  }
}
set chain_ports [lsort -integer $chain_ports]

set rows {}
set chained {}
set problems 0
foreach chain $chain_ports {
  set scan_in  "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set flops {}
  set net [[$block findBTerm $scan_in] getNet]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {
        lassign $load kind target
        expr {$kind eq "flop" ? [plain_name $target] : $target}
      }]
      puts "scan chains: chain $chain after [llength $flops] flops reaches [llength $loads] scan inputs or ports: [join $names {, }]"
      incr problems
      break
    }
    lassign [lindex $loads 0] kind target inversions
    if {$inversions % 2} {
      puts "scan chains: chain $chain after [llength $flops] flops inverts the scan data"
      incr problems
    }
    if {$kind eq "port"} {
      if {$target ne $scan_out} {
        puts "scan chains: chain $chain ends at $target"
        incr problems
      }
      break
    }
    if {[dict exists $chained [$target getName]]} {
      puts "scan chains: chain $chain reaches [plain_name $target] a second time"
      incr problems
      break
    }
    dict set chained [$target getName] $chain
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
  foreach inst $flops {
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      puts "scan chains: no clock port found for [plain_name $inst]"
      incr problems
    }
    lappend rows [list $chain $scan_in $scan_out [llength $flops] $clock $inst]
  }
}

# ============================================================================
# Table
# ============================================================================

set table [open $::env(SCAN_TABLE) w]
puts $table "# Generated by scripts/scan_chains.tcl from $::env(SCAN_ODB). Do not edit."
puts $table "chain,order,instance,cell,scan_in,scan_out,length,clock,func_scan_mode,func_scan_en,shift_scan_mode,shift_scan_en"
set order 0
set previous ""
foreach row $rows {
  lassign $row chain scan_in scan_out length clock inst
  set order [expr {$chain eq $previous ? $order + 1 : 0}]
  set previous $chain
  puts $table [join [list $chain $order [plain_name $inst] [[$inst getMaster] getName] $scan_in $scan_out \
    $length $clock [dict get $func_holds scan_mode] [dict get $func_holds scan_en] \
    [dict get $shift_holds scan_mode] [dict get $shift_holds scan_en]] ,]
}
close $table

puts "scan chains: [llength $chain_ports] chains, [llength $rows] flops, $problems problems"
if {$problems} {
  exit 1
}
