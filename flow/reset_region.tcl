# ============================================================================
# reset_region.tcl : core reset synchronizer next to its pin
# ============================================================================

# The reset port's paths are bounded by one core period from the mean clock
# arrival (the constraints, asynchronous resets), and on L8 the wire from
# the west pin to the synchronizer, 800 um away among its loads, took half
# of that path. The synchronizer's flops are kept in a region of
# RESET_SYNC_REGION um beside the pin, inside the core, so that the port
# path is short and the synchronized reset, which has a whole period, takes
# the long way.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set side   [expr {round($::env(RESET_SYNC_REGION) * $dbu)}]

set bterm [$block findBTerm core_rst_n]
if {$bterm eq "NULL"} {
  utl::error FLW 961 "reset region: no core_rst_n port"
}
set pin [[lindex [$bterm getBPins] 0] getBBox]
set center_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

set x0 [$core xMin]
set y0 [expr {max([$core yMin], $center_y - $side / 2)}]
set x1 [expr {$x0 + $side}]
set y1 [expr {$y0 + $side}]

# Clear of the keep-out square at the core's origin and of every macro
set keepout [expr {round($::env(FLOOR_KEEPOUT) * $dbu)}]
if {$x0 < $keepout && $y0 < $keepout} {
  utl::error FLW 964 "reset region: ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) lies in the keep-out"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
    utl::error FLW 965 "reset region: overlaps [$inst getName]"
  }
}

set region [odb::dbRegion_create $block reset_sync]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region reset_sync]

set members 0
foreach inst [$block getInsts] {
  if {[string match u_core_rst_sync.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 2} {
  utl::error FLW 962 "reset region: $members core reset synchronizer cells found, at least 2 expected"
}
utl::info FLW 963 [format "reset region: %d cells in %.1f um square at (%.1f, %.1f)" \
  $members $::env(RESET_SYNC_REGION) [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
