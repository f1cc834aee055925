# ============================================================================
# spares.tcl : spare gates and flops in clusters on a grid across the core
# ============================================================================

# Spare cells for a metal-only ECO. Release 1.1's change (eco/cone.py, run
# E1) took a cone of 182 gates and 14 repair buffers, no register:
#
#   a22oi 37, o21ai 25, nand2 21, inv 17, a21oi 16, nor2 10, a221oi 8,
#   nand3 7, or2 7, nand4 6, nor2b 5, nor3 5, and2 4, xor2 4, nand2b 3,
#   nand3b 3, nor4 2, a21o 1, or4 1 (all _1)
#
# The rare kinds are made of common ones (and2 = nand2 + inv, or2 = nor2 +
# inv, nand2b, nand3b and nor2b with an inv, a21o = a21oi + inv, or4 =
# nor4 + inv), which needs: inv 41, a22oi 37, nand2 28, o21ai 25, nor2 22,
# a21oi 17, nand3 10, a221oi 8, nand4 6, nor3 5, xor2 4, nor4 3 (206
# gates) and buf 14. The cone lay in a box of 495 x 352 um (90% of its
# cells within 194 um of its centroid), and a spare may stand up to 100 um
# outside such a box, so one change reaches about 700 x 550 um. Clusters
# stand on a grid of 11 columns and 7 rows over the core (about 200 by
# 207 um apart), so such a reach holds at least 3 columns by 2 rows, 6
# clusters, wherever it lies in the logic (E1's own reach holds 8), and
# each cluster carries a sixth of the need, rounded up (SPARE_CLUSTER).
# One flop a cluster covers a change that adds a few registers.
#
# Grid points inside a macro or the south-west keep-out, grown by
# SPARE_CLEARANCE, get no cluster. Inputs are tied low (the flops' reset
# high) by tie cells of at most 8 loads each, the Liberty fanout limit;
# outputs stay open. Gates and tie cells are dont_touch, so that no repair
# removes or resizes them. The flops are left free, since a dont_touch
# flop stops the tree builder, and are clocked by core_clk: an unclocked
# register fails check_setup (sign-off's constrained check). Their D is
# constant, so they switch no data, and their clock costs about that of one
# flop each.
#
# Spares are made after the placed DEF that check-floorplan reads, before
# the clock tree: they join no scan chain (scan_stitch.tcl has run), and
# the flops are plain sg13g2_dfrbpq_1, which the scan-chain check of the
# views (scan_chains.py, every sg13g2_sdf* flop on a chain) leaves out.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set cluster    $::env(SPARE_CLUSTER)
lassign $::env(SPARE_GRID) columns rows
set clearance  [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set keepout    [expr {round($::env(FLOOR_KEEPOUT) * $dbu)}]
set ::spare_tie_fanout 8

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "spares: no master $name"
  }
  return $master
}

# Blocked boxes: macros and the keep-out at the die's south-west corner,
# each grown by the clearance.
set die     [$block getDieArea]
set ::spare_blocked [list [list [expr {[$die xMin] - $clearance}] [expr {[$die yMin] - $clearance}] \
                        [expr {[$die xMin] + $keepout + $clearance}] [expr {[$die yMin] + $keepout + $clearance}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
proc is_blocked {x y half} {
  foreach box $::spare_blocked {
    lassign $box lx ly ux uy
    if {$x + $half > $lx && $x - $half < $ux && $y + $half > $ly && $y - $half < $uy} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]

# The clock of the spare flops, from its port, before the tree is built
set clock_net [[$block findBTerm core_clk] getNet]

# ============================================================================
# Tie nets
# ============================================================================

# A tie cell of the given kind is made each time the last one has its
# fanout, next to the cluster.
proc tie_net {prefix value x y} {
  global tie_state
  set key $prefix/$value
  if {![info exists tie_state($key)] || [lindex $tie_state($key) 1] >= $::spare_tie_fanout} {
    set block [ord::get_db_block]
    set count [expr {[info exists tie_state($key,count)] ? $tie_state($key,count) : 0}]
    set tie_state($key,count) [expr {$count + 1}]
    if {$value} {
      lassign {sg13g2_tiehi L_HI hi} cell pin word
    } else {
      lassign {sg13g2_tielo L_LO lo} cell pin word
    }
    set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}tie${word}_$count]
    set net  [odb::dbNet_create $block ${prefix}tie${word}_${count}_net]
    [$inst findITerm $pin] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend ::spare_cells $inst
    set tie_state($key) [list $net 0]
  }
  lassign $tie_state($key) net used
  set tie_state($key) [list $net [expr {$used + 1}]]
  return $net
}

# ============================================================================
# Clusters
# ============================================================================

set ::spare_cells {}
set clusters 0
set skipped  0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {[is_blocked $x $y [expr {round(20 * $dbu)}]]} {
      incr skipped
      continue
    }
    incr clusters
    set prefix spare_${column}_${row}_
    set slot 0
    foreach {cell count} $cluster {
      set master [spare_master $cell]
      for {set k 0} {$k < $count} {incr k} {
        # Cells start in rows of six around the grid point; the detailed
        # placement below moves them to free sites.
        set cx [expr {$x + round((($slot % 6) - 3) * 6.0 * $dbu)}]
        set cy [expr {$y + round((($slot / 6) - 3) * 3.78 * $dbu)}]
        incr slot
        set inst [odb::dbInst_create $block $master ${prefix}${cell}_$k]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set pin [$mterm getName]
          if {$pin eq "CLK"} {
            [$inst findITerm $pin] connect $clock_net
          } elseif {$pin eq "RESET_B"} {
            [$inst findITerm $pin] connect [tie_net $prefix 1 $cx $cy]
          } else {
            [$inst findITerm $pin] connect [tie_net $prefix 0 $cx $cy]
          }
        }
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        if {[$master findMTerm CLK] eq "NULL"} {
          $inst setDoNotTouch 1
        }
        lappend ::spare_cells $inst
      }
    }
  }
}
global_connect
detailed_placement

# ============================================================================
# Table
# ============================================================================

set report [open $::env(REPORTS_DIR)/4_spare_cells.txt w]
set counts {}
foreach inst $::spare_cells {
  dict incr counts [[$inst getMaster] getName]
}
puts $report "# spare cells: $clusters clusters on a grid of $columns x $rows, $skipped grid points blocked by macros or the keep-out"
puts $report "# per cluster: $cluster"
puts $report "# totals: [join [lmap {name count} $counts { format %s=%d $name $count }] {, }]"
puts $report [format "%-36s %-18s %10s %10s %s" name master x_um y_um dont_touch]
foreach inst $::spare_cells {
  lassign [$inst getLocation] lx ly
  puts $report [format "%-36s %-18s %10.2f %10.2f %d" [$inst getName] [[$inst getMaster] getName] \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [$inst isDoNotTouch]]
}
close $report
utl::info FLW 941 "spares: $clusters clusters, [llength $::spare_cells] cells with tie cells, $skipped grid points blocked"
