# ============================================================================
# grade_paths.tcl : the worst setup, recovery and output paths of a routed
# layout at one core period, slow corner, for the speed-grade path classes
# ============================================================================
#
# Reads a routed database and a SPEF of the slow corner (sign-off's
# extraction), sources the functional constraints with the clock tree built
# at the core period of CORE_PERIOD_NS, and writes every path whose slack
# lies under PATHS_SLACK_MAX (ns), one for each endpoint, in full with input
# pins, for scripts/grade_paths.py.
#
# With PATHS_SPEF set to "none", no parasitics are read, so every net has
# its pin loads alone, and with PATHS_ENDPOINTS naming a file of endpoint
# pins, the worst path to each of them is written instead: the two together
# give the same endpoints' path delays without wires, from which
# scripts/grade_paths.py takes each class's wire share.
#
# Environment: PATHS_ODB, PATHS_SPEF, CORE_PERIOD_NS, PATHS_SLACK_MAX,
# PATHS_COUNT, PATHS_REPORT, FLOW_HOME, PDK_ROOT; PATHS_ENDPOINTS optional.

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

foreach name {PATHS_ODB PATHS_SPEF CORE_PERIOD_NS PATHS_SLACK_MAX PATHS_COUNT PATHS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "grade_paths: $name is not set"
    exit 1
  }
}

read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PATHS_ODB)
if {$::env(PATHS_SPEF) ne "none"} {
  read_spef $::env(PATHS_SPEF)
}

set ::clock_tree_built 1
source $root/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

set period [get_property [get_clocks core_clk] period]
puts "grade_paths: core_clk period $period ns"

if {[info exists ::env(PATHS_ENDPOINTS)] && $::env(PATHS_ENDPOINTS) ne ""} {
  set handle [open $::env(PATHS_ENDPOINTS)]
  set endpoints [split [string trim [read $handle]] "\n"]
  close $handle
  set report [open $::env(PATHS_REPORT) w]
  close $report
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
      set pin [get_ports -quiet $endpoint]
    }
    if {![llength $pin]} {
      puts "grade_paths: no endpoint $endpoint"
      exit 1
    }
    report_checks -path_delay max -to $pin -format full -fields {input_pins fanout} -digits 4 \
      >> $::env(PATHS_REPORT)
  }
} else {
  report_checks -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
    -slack_max $::env(PATHS_SLACK_MAX) -format full -fields {input_pins fanout} -digits 4 \
    > $::env(PATHS_REPORT)
}
puts "grade_paths: wrote $::env(PATHS_REPORT)"
