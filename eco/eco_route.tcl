# ============================================================================
# eco_route.tcl : ECO stage 3, incremental routing of the touched nets
# ============================================================================

# Every net with the property eco_touched (its pins changed in the patch
# stage) loses its wires, and incremental global routing gives it new
# guides; all other wires stay. Detailed routing then routes what has no
# wire, and antenna repair runs as in the flow's routing stage. The
# property is taken off once the nets are routed.
#
# Inputs (environment): ECO_IN, ECO_SDC, ECO_OUT, ECO_FIGURES, ECO_METAL_ONLY, and the
# flow's routing variables (layers, global-route hooks, antenna rounds).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The flow's layer range and global-route adjustments.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set touched {}
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
    lappend touched $net
  }
}
if {![llength $touched]} {
  utl::warn FLW 988 "ECO: no net has the property eco_touched; the database is written unchanged"
  set figures [open $::env(ECO_FIGURES) w]
  puts $figures "nets_rerouted 0"
  close $figures
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}

# ----------------------------------------------------------------------------
# Global routing of the touched nets
# ----------------------------------------------------------------------------

# The router follows edits made within the incremental session: each
# touched net loses its wire, and its pins are joined again so that the
# net counts as changed. dont_touch is lifted for the join only, since
# spare and tie cells are dont_touch.
global_route -start_incremental
set wired 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_drc.rpt -verbose 1]
detailed_route {*}$route_args
# A metal-only change adds no diode, so antenna repair is left out there.
set antenna_rounds 0
set antenna_limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)} {
  set antenna_limit 0
}
while {[check_antennas] && $antenna_rounds < $antenna_limit} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antenna_left [check_antennas -report_file $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_antennas.log]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set unrouted 0
foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set figures [open $::env(ECO_FIGURES) w]
puts $figures "nets_rerouted [llength $touched]"
puts $figures "nets_with_wire_before $wired"
puts $figures "nets_unrouted $unrouted"
puts $figures "antenna_rounds $antenna_rounds"
puts $figures "antenna_nets_left $antenna_left"
close $figures
if {$unrouted} {
  utl::error FLW 989 "ECO: $unrouted touched nets have no wire after routing"
}

# The nets are routed: a later repair stage marks its own.
foreach net $touched {
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net eco_touched]
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
