# ============================================================================
# eco_patch.tcl : ECO stage 1, the patch's cells into the routed database
# ============================================================================

# Reads the routed release database, adds the cells of the patch (the cone
# of the changed register inputs that eco/cone.py wrote as ECO_PATCH_TCL),
# moves each changed register input onto its new cone, and removes the gates
# that no longer drive anything. Cells and nets are found by name and query.
# Every net whose pins changed gets the property eco_touched, which the
# route stage reads; new cells are named with ECO_PREFIX.
#
# Inputs (environment): ECO_START (database in RESULTS_DIR), ECO_SDC,
# ECO_PATCH_TCL, ECO_PREFIX, ECO_OUT, ECO_FIGURES (a file of figures).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_SDC)
source $::env(ECO_PATCH_TCL)

set db     [ord::get_db]
set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# ----------------------------------------------------------------------------
# Objects by name
# ----------------------------------------------------------------------------

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no instance $name in the database"
  }
  return $inst
}

proc eco_find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_touch {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

# A tie cell for each constant the patch reads, created once.
set ::eco_ties {}
proc eco_const_net {value} {
  if {[dict exists $::eco_ties $value]} {
    return [dict get $::eco_ties $value]
  }
  set block [ord::get_db_block]
  if {$value} {
    lassign {sg13g2_tiehi L_HI} cell pin
  } else {
    lassign {sg13g2_tielo L_LO} cell pin
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${::prefix}tie_$value]
  set net  [odb::dbNet_create $block ${::prefix}tie_${value}_net]
  [eco_find_iterm $inst $pin] connect $net
  dict set ::eco_ties $value $net
  return $net
}

# The net of a patch source: a new net of the patch, the output of a cell
# of the layout, an input port, or a constant.
proc eco_source_net {source} {
  set block [ord::get_db_block]
  switch -- [lindex $source 0] {
    new {
      set name ${::prefix}[lindex $source 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set net [[eco_find_iterm [eco_find_inst [lindex $source 1]] [lindex $source 2]] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 982 "ECO: [lindex $source 1]/[lindex $source 2] drives no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL"} {
        utl::error FLW 983 "ECO: no port [lindex $source 1]"
      }
      return [$bterm getNet]
    }
    const {
      return [eco_const_net [lindex $source 1]]
    }
  }
  utl::error FLW 984 "ECO: unknown patch source $source"
}

# ----------------------------------------------------------------------------
# The patch's cells
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
set added 0
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 985 "ECO: no master $master_name"
  }
  if {[$block findInst ${prefix}$name] ne "NULL"} {
    utl::error FLW 986 "ECO: instance ${prefix}$name exists already"
  }
  set inst [odb::dbInst_create $block $master ${prefix}$name]
  foreach entry $pins {
    set net [eco_source_net [lrange $entry 1 end]]
    [eco_find_iterm $inst [lindex $entry 0]] connect $net
    eco_touch $net
  }
  incr added
}
set added [expr {$added + [dict size $::eco_ties]}]

# ----------------------------------------------------------------------------
# Changed register inputs onto their new cones
# ----------------------------------------------------------------------------

set old_nets {}
foreach root $eco_roots {
  lassign $root inst_name pin source
  set iterm [eco_find_iterm [eco_find_inst $inst_name] $pin]
  set old [$iterm getNet]
  set net [eco_source_net $source]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  if {$old ne "NULL"} {
    lappend old_nets $old
    eco_touch $old
  }
  puts "ECO: $inst_name/$pin moved from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A net is dead when no port and no cell input but an antenna diode reads it.
# Its driver goes, with the diodes on it, unless the driver holds state (a
# register, clock gate or macro); the driver's inputs are then looked at in
# turn.
proc eco_is_diode {inst} {
  string match sg13g2_antennanp* [[$inst getMaster] getName]
}

proc eco_holds_state {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dll|dlh|s?lgcp)} [$master getName]]}
}

set removed {}
set work $old_nets
while {[llength $work]} {
  set net  [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set readers 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[eco_is_diode $inst]} {
      lappend diodes $inst
    } else {
      incr readers
    }
  }
  if {$readers || $driver eq "" || [eco_holds_state $driver]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach diode $diodes {
    lappend removed [list [$diode getName] [[$diode getMaster] getName]]
    odb::dbInst_destroy $diode
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    eco_touch $input
    if {$input ni $work} {
      lappend work $input
    }
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Every new cell, and the tie cells, take their supplies from the stored rules.
global_connect

set touched 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
    incr touched
  }
}
set figures [open $::env(ECO_FIGURES) w]
puts $figures "cells_before $cells_before"
puts $figures "cells_added $added"
puts $figures "cells_removed [llength $removed]"
puts $figures "inputs_moved [llength $eco_roots]"
puts $figures "nets_touched $touched"
puts $figures "cells_after [llength [$block getInsts]]"
foreach item [lsort $removed] {
  puts $figures "removed [lindex $item 0] [lindex $item 1]"
}
close $figures
puts "ECO patch: [llength $eco_roots] inputs moved, $added cells added, [llength $removed] removed, $touched nets touched"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
