# ============================================================================
# rows.tcl : rows cut around the SRAMs and the keep-out
# ============================================================================

# IHP needs no tap cells. Rows stop a halo short of each SRAM, which leaves
# room for the wires to its pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 5

# Rows that reach into the keep-out start again east of it, at the next
# boundary of the global router's cells (ROUTE_CELL_SIZE um, counted from
# the die origin). The router's -grid_origin moves only its saved guides,
# not its cells: with and without it, the cell at x 295.2 to 302.4 um keeps
# only the 2.4 um east of the keep-out edge, 4 Metal2 tracks, and it
# overflowed by 1 or 2 tracks in every layout of the gated RTL (runs H0 to
# H4 and D1; overflow 0 from run H5 on). With no cell placed in that
# sliver, its tracks are left to wires passing by.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set route_cell $::env(ROUTE_CELL_SIZE)
set edge  [expr {round(ceil($::env(FLOOR_KEEPOUT) / $route_cell - 1e-9) * $route_cell * $dbu)}]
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
