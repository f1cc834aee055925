# ============================================================================
# shift_hold.tcl : hold repair of the scan shift mode
# ============================================================================

# In a capture both clocks pulse on one edge, and the reg_clk registers are
# clocked well ahead of the core_clk ones, so the register port crossings
# into core_clk need delay that only the shift constraints ask for. The
# shift mode is timed here beside the functional one, at every corner, and
# one hold repair serves both.

# ============================================================================
# Modes and scenes
# ============================================================================

# The first mode that is named takes over the constraints read so far, so
# they are written out and read back into a mode of their own. The copy
# keeps what the hooks have set since the functional file was read.
set func_sdc $::env(OBJECTS_DIR)/4_func.sdc
write_sdc -no_timestamp $func_sdc
read_sdc -mode func $func_sdc

set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc $::env(SHIFT_SDC_FILE)

# Wire values are set by scene, so the shift scenes take their corner's.
set rc_scene_prefix shift_
source $::env(LAYER_PARASITICS_FILE)
unset rc_scene_prefix

# The written constraints, which the later stages read, are the functional
# ones.
set_mode func
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

proc shift_hold_slacks {} {
  lmap corner $::env(CORNERS) {
    format "%s %+.4f" shift_$corner [worst_slack -min -scene shift_$corner]
  }
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set slack_before [shift_hold_slacks]

repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

# Later stages time the functional mode alone, in which these cells serve
# no path, so their repairs are kept from resizing or removing them.
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    dict incr added [[$inst getMaster] getName]
  }
}

set report [open $::env(REPORTS_DIR)/4_shift_hold.txt w]
puts $report "worst hold slack before repair: [join $slack_before {, }]"
puts $report "worst hold slack after repair:  [join [shift_hold_slacks] {, }]"
puts $report "cells added: [tcl::mathop::+ 0 {*}[dict values $added]]"
dict for {master count} $added {
  puts $report [format "  %-24s %4d" $master $count]
}
close $report

foreach corner $::env(CORNERS) {
  set slack [worst_slack -min -scene shift_$corner]
  if {$slack < 0} {
    utl::warn FLW 994 [format "shift hold: %+.3f ns at shift_%s after repair" $slack $corner]
  }
}
