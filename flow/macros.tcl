# ============================================================================
# macros.tcl : keep-out and SRAM strips, found by query
# ============================================================================

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set keepout $::env(FLOOR_KEEPOUT)
set gap     $::env(FLOOR_MACRO_GAP)
set reg_gap $::env(FLOOR_REGISTER_GAP)

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Keep-out
# ============================================================================

# The chip's PLL and guard ring take the south-west corner: no cell, wire or
# supply shape may enter it. Rows there are removed in rows.tcl, and the
# power grid is trimmed back from it in pdn.tcl.
set edge [expr {round($keepout * $dbu)}]
set blockage [odb::dbBlockage_create $block 0 0 $edge $edge]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 $edge $edge
  }
}

# ============================================================================
# SRAMs by master and instance name
# ============================================================================

# The strips are keyed by channel, then by role from west to east.
set strips {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match *_256x32_* [$master getName]] &&
      [regexp {^u_ch([01])\.u_est\.u_ram\.u_macro$} $name -> channel]} {
    dict set strips $channel estimator $inst
  } elseif {[string match *_256x16_* [$master getName]] &&
            [regexp {^u_ch([01])\.u_filter\.u_seg_([abc])\.u_ram\.u_macro$} $name -> channel segment]} {
    dict set strips $channel segment_$segment $inst
  } else {
    utl::error FLW 921 "macros: $name ([$master getName]) has no place in the floorplan"
  }
}
foreach channel {0 1} {
  foreach role {estimator segment_a segment_b segment_c} {
    if {![dict exists $strips $channel $role]} {
      utl::error FLW 922 "macros: channel $channel has no $role SRAM"
    }
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# A turned SRAM's pins face west, and their wires turn north round its
# corner. Its west edge is put on a boundary of the global router's cells
# (ROUTE_CELL_SIZE from the die origin), so that no cell there straddles it
# with a third of its Metal2 tracks: at 2090.40 um that cell overflowed by
# one track in runs L8a, L8c and L8g. The strip then ends 2.40 um short of
# the core, inside the macro's halo.
proc turned_x {core_ux height} {
  set cell $::env(ROUTE_CELL_SIZE)
  expr {floor(($core_ux - $height) / $cell) * $cell}
}

proc place_sram {inst x y orientation} {
  set x [expr {floor($x / 0.48) * 0.48}]
  set y [expr {floor($y / 0.42) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 923 [format "macros: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

# ============================================================================
# Channel 1: north strip
# ============================================================================

# The pins face south, towards the band's logic. The register port pins use
# the gap between segments A and B. Segment C stands turned at the east end
# of the band, as in the south strip, where the strip does not fit.
lassign [macro_size [dict get $strips 1 estimator]] estimator_width estimator_height
lassign [macro_size [dict get $strips 1 segment_a]] segment_width segment_height

set y [expr {$core_uy - $estimator_height}]
set x $core_lx
place_sram [dict get $strips 1 estimator] $x $y R0
set x [expr {$x + $estimator_width + $gap}]
place_sram [dict get $strips 1 segment_a] $x $y R0
set x [expr {$x + $segment_width + $reg_gap}]
place_sram [dict get $strips 1 segment_b] $x $y R0
set x [expr {$x + $segment_width + $gap}]

if {$x + $segment_width <= $core_ux} {
  place_sram [dict get $strips 1 segment_c] $x $y R0
} else {
  set turned_x [turned_x $core_ux $segment_height]
  if {$turned_x < $x} {
    utl::error FLW 924 "macros: segment C of channel 1 fits neither at the end of the strip nor turned"
  }
  place_sram [dict get $strips 1 segment_c] $turned_x [expr {$core_uy - $segment_width}] R270
}

# ============================================================================
# Channel 0: south strip
# ============================================================================

# Mirrored about x so that the pins face north. The strip starts east of the
# keep-out. Where segment C does not fit at the end of the strip, it stands
# turned by 90 degrees at the east end of the band, pins facing west.
set y $core_ly
set x [expr {$keepout + $gap}]
place_sram [dict get $strips 0 estimator] $x $y MX
set x [expr {$x + $estimator_width + $gap}]
place_sram [dict get $strips 0 segment_a] $x $y MX
set x [expr {$x + $segment_width + $gap}]
place_sram [dict get $strips 0 segment_b] $x $y MX
set x [expr {$x + $segment_width + $gap}]

if {$x + $segment_width <= $core_ux} {
  place_sram [dict get $strips 0 segment_c] $x $y MX
} else {
  set turned_x [turned_x $core_ux $segment_height]
  if {$turned_x < $x} {
    utl::error FLW 925 "macros: segment C of channel 0 fits neither at the end of the strip nor turned"
  }
  place_sram [dict get $strips 0 segment_c] $turned_x $y R270
}
