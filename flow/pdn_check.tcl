# ============================================================================
# pdn_check.tcl : power grid kept out of the keep-out and connected
# ============================================================================

set block [ord::get_db_block]
set edge  [expr {round($::env(FLOOR_KEEPOUT) * [$block getDbUnitsPerMicron])}]

set inside 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $edge && [$box yMin] < $edge} {
        incr inside
      }
    }
  }
}
if {$inside} {
  utl::error FLW 951 "power grid: $inside supply shapes lie in the keep-out"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
