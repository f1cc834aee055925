# ============================================================================
# eco_place.tcl : ECO stage 2, legal places for the new cells
# ============================================================================

# The fillers come out, each new cell (named with ECO_PREFIX) starts at the
# mean place of the cells it connects to, and detailed placement legalizes
# the new cells alone: every other placed cell is LOCKED around it and set
# back to PLACED after. Fill goes back in the fill stage, after routing.
#
# Inputs (environment): ECO_IN, ECO_SDC, ECO_PREFIX, ECO_OUT, ECO_FIGURES,
# ECO_PLACE_ROUNDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)

set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

remove_fillers

set new_cells {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {![llength $new_cells]} {
  utl::error FLW 987 "ECO: no cell named ${prefix}* to place"
}

# ----------------------------------------------------------------------------
# Start places
# ----------------------------------------------------------------------------

# Mean of the placed cells on the nets of a cell; new cells without a placed
# neighbour wait for a later round, and start at the core's centre if none
# comes.
proc eco_neighbour_mean {inst placed} {
  set xs 0
  set ys 0
  set n 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $placed $peer]} {
        continue
      }
      lassign [dict get $placed $peer] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr n
    }
  }
  if {!$n} {
    return {}
  }
  list [expr {round(double($xs) / $n)}] [expr {round(double($ys) / $n)}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [lsearch -exact $new_cells $inst] < 0} {
    lassign [$inst getLocation] x y
    dict set placed $inst [list $x $y]
  }
}
set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
  set later {}
  set found {}
  foreach inst $waiting {
    set mean [eco_neighbour_mean $inst $placed]
    if {$mean eq {}} {
      lappend later $inst
    } else {
      dict set found $inst $mean
    }
  }
  dict for {inst mean} $found {
    dict set placed $inst $mean
    $inst setLocation {*}$mean
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
set core [$block getCoreArea]
foreach inst $waiting {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# Then each new cell moves to the mean of its inputs' drivers and its
# output's loads, new cells included, for ECO_PLACE_ROUNDS rounds: a chain
# of new cells spreads evenly between its ends instead of bunching at one,
# so that no wire of the patch runs much longer than the others.
proc eco_iterm_place {iterm placed} {
  set inst [$iterm getInst]
  if {[dict exists $placed $inst]} {
    return [dict get $placed $inst]
  }
  lassign [$inst getLocation] x y
  list $x $y
}

proc eco_pull_points {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend points [eco_iterm_place $other $placed]
        }
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend points [eco_iterm_place $other $placed]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

for {set round 0} {$round < $::env(ECO_PLACE_ROUNDS)} {incr round} {
  set next {}
  foreach inst $new_cells {
    set points [eco_pull_points $inst $placed]
    if {![llength $points]} {
      continue
    }
    set xs 0
    set ys 0
    foreach point $points {
      set xs [expr {$xs + [lindex $point 0]}]
      set ys [expr {$ys + [lindex $point 1]}]
    }
    dict set next $inst [list [expr {round(double($xs) / [llength $points])}] [expr {round(double($ys) / [llength $points])}]]
  }
  dict for {inst place} $next {
    dict set placed $inst $place
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $placed $inst]
}

# ----------------------------------------------------------------------------
# Legal places for the new cells alone
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set moved 0
set far 0
foreach inst $new_cells {
  lassign [dict get $placed $inst] x0 y0
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  set far [expr {max($far, $distance)}]
}
set figures [open $::env(ECO_FIGURES) w]
puts $figures "cells_placed [llength $new_cells]"
puts $figures "cells_locked [llength $locked]"
puts $figures "start_places_late [llength $waiting]"
puts $figures [format "legalize_distance_max_um %.2f" [expr {double($far) / [$block getDbUnitsPerMicron]}]]
close $figures

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
