# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# Chains 0 to 14 take the core_clk flops in bands from south to north, and
# chain 15 the reg_clk flops alone, so no chain crosses a clock domain. Each
# band is walked west to east in columns, up one column and down the next.

set block        [ord::get_db_block]
set db           [ord::get_db]
set dbu          [$block getDbUnitsPerMicron]
set chain_count  $::env(SCAN_CHAINS)
set column_width [expr {round(40.0 * $dbu)}]
set port_buffer  [$db findMaster sg13g2_buf_2]

# ============================================================================
# Flops by clock domain
# ============================================================================

proc flop_names {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    lappend names [get_full_name $cell] 1
  }
  return $names
}
set core_names [dict create {*}[flop_names core_clk]]
set reg_names  [dict create {*}[flop_names reg_clk]]

# The database keeps the escapes of names read from Verilog, and the timer
# drops them, so names are compared without.
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set flops [plain_name $inst] $inst
  }
}

# A synchronizer's first stage is followed in its chain by its second stage
# and nothing else, so no chain ends on it and it feeds one flop alone.
set seconds {}
dict for {name inst} $flops {
  if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> base]} {
    dict for {other other_inst} $flops {
      if {[string first "$base.stage2" $other] == 0} {
        dict set seconds $name $other_inst
      }
    }
  }
}
set paired [lmap other [dict values $seconds] { plain_name $other }]

set core_units {}
set reg_units  {}
set unclocked  {}
dict for {name inst} $flops {
  if {$name in $paired} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $seconds $name]} {
    lappend unit [dict get $seconds $name]
  }
  lassign [$inst getLocation] x y
  if {[dict exists $core_names $name]} {
    lappend core_units [list $x $y $unit]
  } elseif {[dict exists $reg_names $name]} {
    lappend reg_units [list $x $y $unit]
  } else {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  utl::error FLW 961 "scan stitch: no clock reaches [llength $unclocked] flops, such as [lindex $unclocked 0]"
}

# ============================================================================
# Chain order
# ============================================================================

proc walk_columns {units column_width} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
  }
  # lsort is stable: order along the column first, then by column.
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc unit_size {unit} { llength [lindex $unit 2] }

set core_flops 0
foreach unit $core_units {
  incr core_flops [unit_size $unit]
}
set core_chains [expr {$chain_count - 1}]

set chains {}
set band    {}
set filled  0
set chain   0
foreach unit [lsort -integer -index 1 $core_units] {
  lappend band $unit
  incr filled [unit_size $unit]
  if {$chain < $core_chains - 1 && $filled >= ($chain + 1) * $core_flops / double($core_chains)} {
    dict set chains $chain [walk_columns $band $column_width]
    set band {}
    incr chain
  }
}
dict set chains $chain [walk_columns $band $column_width]
dict set chains $core_chains [walk_columns $reg_units $column_width]

# ============================================================================
# Stitching
# ============================================================================

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 962 "scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The buffer of a scan input stands next to its pin, as every functional
# input's does (port_buffers.tcl), so that the timing model's input pin
# sees only the pin's wire: on L8f, a 161 fF wire from scan_in[15] to a
# buffer at its chain's first flop put that port's model 33 ps off the
# block's timing. The buffer of a scan output stands at the chain's end.
# Both are kept from repair, which would otherwise remove one with a short
# net.
proc pin_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set core  [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  list $x $y
}

proc port_buffer {master name location input output} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report [format "%-6s %6s  %-40s %s" chain flops first last]
dict for {chain units} $chains {
  set flops [concat {*}[lmap unit $units { lindex $unit 2 }]]
  if {![llength $flops]} {
    utl::error FLW 963 "scan stitch: chain $chain is empty"
  }

  set first [lindex $flops 0]
  set chain_in [odb::dbNet_create $block scan_chain_${chain}_in]
  port_buffer $port_buffer scan_in_buffer_$chain [pin_location scan_in\[$chain\]] [port_net scan_in\[$chain\]] $chain_in

  set previous $chain_in
  foreach inst $flops {
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties each scan output low. The tie is cut off and removed.
  set last   [lindex $flops end]
  set bterm  [$block findBTerm scan_out\[$chain\]]
  set tied   [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  set chain_out [odb::dbNet_create $block scan_chain_${chain}_out]
  $bterm connect $chain_out
  port_buffer $port_buffer scan_out_buffer_$chain [$last getLocation] $previous $chain_out

  puts $report [format "%-6d %6d  %-40s %s" $chain [llength $flops] [$first getName] [$last getName]]
}
close $report

# The chain buffers need supply pins like every other new cell.
global_connect

utl::info FLW 964 "scan stitch: [dict size $chains] chains, [expr {$core_flops + [llength [concat {*}[lmap unit $reg_units { lindex $unit 2 }]]]}] flops"
