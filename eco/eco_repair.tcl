# ============================================================================
# eco_repair.tcl : ECO stage, setup repair on the routed ECO
# ============================================================================

# The routed ECO is extracted and timed as the flow's final report times it,
# and design-rule repair (slew, capacitance, fanout) and setup repair run on
# it with ECO_SETUP_MARGIN. The cells that the
# repair adds or resizes are the only ones legalized, with every other cell
# LOCKED; each net whose pins changed or moved gets the property
# eco_touched, for the next routing stage.
#
# Inputs (environment): ECO_IN, ECO_SDC, ECO_OUT, ECO_FIGURES, RCX_RULES,
# ECO_SETUP_MARGIN, CELL_PAD_IN_SITES_DETAIL_PLACEMENT, ECO_REPAIR_ARGS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The flow's via resistances and extraction, as in its final report, read
# back as its SPEF is, so that the timer takes the extracted wires.
source $::env(PRE_FINAL_REPORT_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)]_in.spef
read_spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)]_in.spef

proc eco_slacks {} {
  list [sta::format_time [sta::worst_slack_cmd max] 4] [sta::format_time [sta::worst_slack_cmd min] 4]
}
lassign [eco_slacks] setup_before hold_before

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set masters {}
set places  {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places  [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins keep their order, and ECO_REPAIR_ARGS (tools/eco.mk) holds the
# router's own options that keep the repair to the failing paths.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap {*}$::env(ECO_REPAIR_ARGS)

# Cells that the repair added or resized are legalized alone.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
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
# Nets to route again
# ----------------------------------------------------------------------------

proc eco_touch {net} {
  if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        eco_touch [$iterm getNet]
      }
    }
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
    eco_touch $net
  }
  if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
    incr touched
  }
}

set figures [open $::env(ECO_FIGURES) w]
puts $figures "setup_slack_before_ns $setup_before"
puts $figures "hold_slack_before_ns $hold_before"
puts $figures "repair_cells_added $added"
puts $figures "repair_cells_resized $resized"
puts $figures "repair_cells_removed $removed"
puts $figures "repair_cells_moved $moved"
puts $figures "nets_touched $touched"
close $figures

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
