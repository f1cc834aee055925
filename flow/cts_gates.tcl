# ============================================================================
# cts_gates.tcl : unit clock gates moved among their flops before the tree
# ============================================================================

# Each unit clock gate (specification, section 8.6) drives the flops of one
# unit, and the tree builder builds its subtree from where the gate stands.
# Placement puts a gate where its enable logic and its clock net pull it,
# which for a gate of several hundred flops can be off to one side of them
# (run H1, the routed layout: u_ch1.u_est's gate 139 um from its flops'
# centroid, where they lie 146 um from it on average; u_ch0.u_place's
# 194 um, u_sel's 138 um). Each gate whose name matches CTS_GATE_PATTERN is
# moved to the centroid of the cells that its gated clock reaches,
# legalized there and held, before the tree is built.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set pattern $::env(CTS_GATE_PATTERN)

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set moved {}
foreach inst [$block getInsts] {
  if {![string match $pattern [plain_name $inst]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    utl::error FLW 975 "clock gates: [plain_name $inst] has no gated clock net"
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {!$sinks} {
    utl::error FLW 976 "clock gates: the gated clock of [plain_name $inst] reaches no cell"
  }
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  lassign [inst_centre $inst] old_x old_y
  set master [$inst getMaster]
  $inst setLocation [expr {round($centre_x - [$master getWidth] / 2.0)}] [expr {round($centre_y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend moved [list $inst $sinks $old_x $old_y $centre_x $centre_y]
}
if {![llength $moved]} {
  utl::error FLW 977 "clock gates: no instance matches $pattern"
}

# The moved gates are legalized with the rest, which stays where it is,
# and then held (FIRM; this router's database takes no FIXED from Tcl): in
# run H2 a later step moved u_ch0.u_place's gate 194 um off its flops
# again, although its enable had 1.7 ns of slack.
detailed_placement
foreach item $moved {
  [lindex $item 0] setPlacementStatus FIRM
}

set report [open $::env(REPORTS_DIR)/4_clock_gates.txt w]
puts $report [format "%-32s %6s %17s %17s %17s %8s %8s" gate sinks "placed at (um)" "sink centroid" "legalized at" before after]
foreach item $moved {
  lassign $item inst sinks old_x old_y centre_x centre_y
  lassign [inst_centre $inst] new_x new_y
  set before [expr {hypot($old_x - $centre_x, $old_y - $centre_y) / $dbu}]
  set after  [expr {hypot($new_x - $centre_x, $new_y - $centre_y) / $dbu}]
  puts $report [format "%-32s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
    [string map {.u_cell {}} [plain_name $inst]] $sinks \
    [expr {$old_x / $dbu}] [expr {$old_y / $dbu}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
    [expr {$new_x / $dbu}] [expr {$new_y / $dbu}] $before $after]
}
close $report
utl::info FLW 978 "clock gates: [llength $moved] gates moved to the centroid of their sinks"
