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
# Release 2.1's change (run E2) took a rectified cone of 102 cells, 63 of
# them nor2b (an AND with an inverted input) and 4 mux2, since each of its
# 66 correcting gates is a two-way select. Release 2.0 carried neither
# kind, so each took a nor2 and an inverter, and 57 inverters had to be
# stood in for by other kinds near the counters. From release 3.0 each
# cluster carries nor2b, nand2b and mux2 and more inverters, in place of
# some a22oi, o21ai and a221oi, which neither change used up
# (SPARE_CLUSTER). Clusters stand on a grid of 11 columns and 7 rows over
# the core (about 200 by 207 um apart), so a change's reach of about 700 x
# 550 um holds at least 6 clusters.
#
# Grid points inside a macro or the south-west keep-out, grown by
# SPARE_CLEARANCE, get no cluster. Gate inputs and the flops' D are tied
# low by tie cells of at most 8 loads each, the Liberty fanout limit;
# outputs stay open. Gates and tie cells are dont_touch, so that no repair
# removes or resizes them. The flops are left free, since a dont_touch
# flop stops the tree builder, and each is clocked: an unclocked register
# fails check_setup (sign-off's constrained check).
#
# The spare flops are scan flops with D tied low, and they join the
# core_clk scan chains, so that a flop that a later change takes stays
# tested: each goes in front of the nearest chain flop that no other spare
# has taken (not a synchronizer's second stage, whose first stage must
# feed it alone). Its SCD takes the scan data that reached that flop,
# whose SCD then takes the spare's Q, and it shares that flop's scan
# enable, reset and clock, gated or not: a gated spare draws no clock
# power while its unit idles, and the chain segment has no skew. A change
# that takes a spare flop onto another clock rewires its clock in metal
# and takes it off the chain (a chain must not cross clocks without a
# lockup latch). Spares are made after the placed DEF that check-floorplan
# reads, before the clock tree and the repairs after it.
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

# ============================================================================
# Tie nets
# ============================================================================

# A tie-low cell is made each time the last one has its fanout, next to
# the cluster.
proc tie_net {prefix x y} {
  global tie_state
  if {![info exists tie_state($prefix)] || [lindex $tie_state($prefix) 1] >= $::spare_tie_fanout} {
    set block [ord::get_db_block]
    set count [expr {[info exists tie_state($prefix,count)] ? $tie_state($prefix,count) : 0}]
    set tie_state($prefix,count) [expr {$count + 1}]
    set inst [odb::dbInst_create $block [spare_master sg13g2_tielo] ${prefix}tielo_$count]
    set net  [odb::dbNet_create $block ${prefix}tielo_${count}_net]
    [$inst findITerm L_LO] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend ::spare_cells $inst
    set tie_state($prefix) [list $net 0]
  }
  lassign $tie_state($prefix) net used
  set tie_state($prefix) [list $net [expr {$used + 1}]]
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
          if {$pin in {SCD SCE CLK RESET_B}} {
            # taken from a chain flop below
            continue
          } else {
            [$inst findITerm $pin] connect [tie_net $prefix $cx $cy]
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
# Spare flops into the scan chains
# ============================================================================

# Chain flops of core_clk: scan flops whose SCD is driven (chain 15, on
# reg_clk, is left alone).
set core_regs {}
foreach cell [all_registers -clock core_clk -edge_triggered -cells] {
  dict set core_regs [get_full_name $cell] 1
}
set chain_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name] || [regexp {\.stage2(\$.*)?$} $name]} {
    continue
  }
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL" || ![dict exists $core_regs $name]} {
    continue
  }
  lassign [$inst getLocation] fx fy
  lappend chain_flops [list $inst $fx $fy]
}

set spare_chain_report [open $::env(REPORTS_DIR)/4_spare_chains.txt w]
puts $spare_chain_report [format "%-36s %-48s %10s" spare "chain flop after it" dist_um]
set taken {}
set stitched 0
foreach inst $::spare_cells {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] sx sy
  set best ""
  set best_distance 0
  foreach item $chain_flops {
    lassign $item flop fx fy
    if {[dict exists $taken $flop]} {
      continue
    }
    set distance [expr {abs($fx - $sx) + abs($fy - $sy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "spares: no chain flop left for [$inst getName]"
  }
  dict set taken $best 1
  set spare_q [odb::dbNet_create $block "[$inst getName]_scan_q"]
  foreach pin {SCD SCE CLK RESET_B} {
    [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
  }
  [$inst findITerm Q] connect $spare_q
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $spare_q
  incr stitched
  puts $spare_chain_report [format "%-36s %-48s %10.1f" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $spare_chain_report
utl::info FLW 943 "spares: $stitched spare flops stitched into the core_clk scan chains"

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
