# ============================================================================
# rows.tcl : rows cut around the SRAMs and the keep-out
# ============================================================================

# IHP needs no tap cells. Rows stop a halo short of each SRAM, which leaves
# room for the wires to its pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 5

# Rows that reach into the keep-out start again east of it.
set block [ord::get_db_block]
set edge  [expr {round($::env(FLOOR_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set cut   0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $edge || [$box xMin] >= $edge} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set orient     [$row getOrient]
  set start      [expr {$site_width * int(ceil(($edge - [$box xMin]) / double($site_width))) + [$box xMin]}]
  set sites      [expr {([$box xMax] - $start) / $site_width}]
  set y          [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
  }
  incr cut
}
utl::info FLW 941 "rows: $cut rows cut back from the keep-out"
