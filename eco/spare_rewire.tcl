# ============================================================================
# spare_rewire.tcl : metal-only ECO, spare cells rewired onto the cone
# ============================================================================

# No instance is created, removed, moved or resized here. Spare inputs
# leave their tie nets for the cone's nets, spare outputs drive new nets,
# the changed register inputs move to the cone, and the retired gates lose
# their outputs. Every net whose pins change gets the property eco_touched
# for the route stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_SDC)
source $::env(ECO_SPARES_TCL)

set block [ord::get_db_block]

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "ECO: no instance $name in the database"
  }
  return $inst
}

proc eco_find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 971 "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_touch {net} {
  if {$net ne "NULL" && [odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Moves one pin onto a net; dont_touch is lifted for the move only.
proc eco_move_pin {inst pin name} {
  set iterm [eco_find_iterm $inst $pin]
  set net [eco_net $name]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  eco_touch $net
}

set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Spares onto the cone
# ----------------------------------------------------------------------------

set spares_used 0
foreach entry $eco_spares {
  lassign $entry name pins
  set inst [eco_find_inst $name]
  foreach pair $pins {
    lassign $pair pin net
    eco_move_pin $inst $pin $net
  }
  # a used spare is logic now: repair may not touch it either
  $inst setDoNotTouch 1
  incr spares_used
}

# ----------------------------------------------------------------------------
# Changed register inputs
# ----------------------------------------------------------------------------

foreach entry $eco_roots {
  lassign $entry name pin net
  eco_move_pin [eco_find_inst $name] $pin $net
}

# ----------------------------------------------------------------------------
# Retired gates
# ----------------------------------------------------------------------------

# A retired gate keeps its place and its inputs; its output net, which
# nothing reads any more, goes with its wire.
set nets_removed 0
foreach name $eco_retired {
  set inst [eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr nets_removed
    } else {
      utl::error FLW 972 "ECO: retired [$inst getName] drives [$net getName], which is still read"
    }
  }
}

# ----------------------------------------------------------------------------
# Base layers unchanged
# ----------------------------------------------------------------------------

if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 973 "ECO: instance count changed from $cells_before to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set now [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $now} {
    utl::error FLW 974 "ECO: [$inst getName] changed master, place or orientation"
  }
}

set touched 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
    incr touched
  }
}

set figures [open $::env(ECO_FIGURES) w]
puts $figures "spares_used $spares_used"
puts $figures "roots_moved [llength $eco_roots]"
puts $figures "cells_retired [llength $eco_retired]"
puts $figures "nets_removed $nets_removed"
puts $figures "nets_touched $touched"
puts $figures "cells $cells_before"
close $figures

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
