# ============================================================================
# port_buffers.tcl : a buffer at every switching port
# ============================================================================

# Sign-off asks for a buffer between each port that switches and its logic.
# Placement leaves some ports without, so the missing buffers are added here,
# next to their pins, and kept from later repair. Clock ports are
# left to the tree, and scan ports to the stitching.

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]

set skipped {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}

proc is_buffer {inst} {
  expr {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  list $x $y
}

set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $skipped ||
      [string match scan_in* $name] || [string match scan_out* $name]} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }

  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
      continue
    }
    set inner [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set inst [odb::dbInst_create $block $buffer port_buffer_$added]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength $iterms] == 1 && [is_buffer [$driver getInst]]} {
      continue
    }
    # The port keeps its net, whose name is the port's; the driver and any
    # other loads move to a new inner net. A net left with the port's name
    # but cut from the port reads as the port itself in a flat view of the
    # DEF (a loop through the buffer and two drivers on the port).
    set inner [odb::dbNet_create $block ${name}_unbuffered]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set inst [odb::dbInst_create $block $buffer port_buffer_$added]
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $net
  }
  $inst setLocation {*}[pin_location $bterm]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr added
}
global_connect
utl::info FLW 991 "port buffers: $added added"
