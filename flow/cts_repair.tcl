# ============================================================================
# cts_repair.tcl : port budgets and timing repair on the built tree
# ============================================================================

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ============================================================================
# SRAM clock advance
# ============================================================================

# Late arrival of the rising core_clk edge at the slow corner.
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(core_clk \^\) r -?[0-9][0-9.]*:(-?[0-9][0-9.]*)} $text -> late]} {
    return $late
  }
  return ""
}

set mean   [mean_clock_arrival core_clk slow]
set advance $::env(SRAM_CLOCK_ADVANCE)
set report [open $::env(REPORTS_DIR)/4_sram_clock.txt w]
puts $report [format "mean register arrival %.3f ns at the slow corner, planned advance %.3f ns" $mean $advance]
puts $report [format "%-44s %8s %8s" "SRAM clock pin" arrival advance]
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {A_CLK B_CLK} {
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/$name]
    }
  }
}
foreach pin $pins {
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    utl::error FLW 973 "clock tree: core_clk does not reach [get_full_name $pin]"
  }
  set achieved [expr {$mean - $arrival}]
  puts $report [format "%-44s %8.3f %8.3f" [get_full_name $pin] $arrival $achieved]
  if {abs($achieved - $advance) > 0.1} {
    utl::warn FLW 974 [format "clock tree: %s is early by %.3f ns, planned %.3f ns" [get_full_name $pin] $achieved $advance]
  }
}
close $report

# ============================================================================
# Data-net transition bound on named nets
# ============================================================================

# The Liberty limit of the cells' inputs is 2.5 ns, the end of their tables.
# A slow data edge costs setup time at the flop or gate that it reaches: at
# the slow corner, with a clock-pin slew of 0.20 ns, the setup of the scan
# flops' D, SCD and SCE pins grows by 0.33 to 0.35 ns per ns of input slew,
# and that of the clock gate's GATE pin (sg13g2_slgcp_1) by 0.37 to 0.38 ns
# per ns. The timer charges that to the path that the edge ends, so setup
# repair sees it wherever it matters. Release 2.0 bound every data net of
# both clocks to 0.35 ns (DATA_SLEW_LIMIT), the slew at which the most
# sensitive of these pins loses 2% of the period against a sharp edge, and
# that took about 12,400 buffers and inverters. From release 3.0 the bound
# holds only on the nets that the recovery section of the specification
# names (DATA_SLEW_NETS, each with the nets that buffers and inverters copy
# it to) and on the nets into the unit clock gates' GATE pins
# (CTS_GATE_PATTERN): broadcast nets, whose edge reaches many endpoints at
# once, and the gates' enables, whose setup is the most sensitive. Every
# other net keeps the Liberty limit, and setup, hold, fanout and
# capacitance repair do the rest.
#
# repair_design runs twice: first with the bound on the data paths of both
# clocks and every net but the named ones set dont_touch, then with the
# bound back at the Liberty limit on all nets. The written SDC, which the
# later stages read, holds the Liberty limit only. The sign-off constraints
# are not changed.
set block [ord::get_db_block]

proc bound_copies {net found} {
  # The net and the nets that buffers and inverters copy it to.
  set name [$net getName]
  if {[dict exists $found $name]} {
    return $found
  }
  dict set found $name $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [bound_copies [$out getNet] $found]
      }
    }
  }
  return $found
}

set bound_nets [dict create]
foreach pattern $::env(DATA_SLEW_NETS) {
  set matched 0
  foreach net [get_nets -quiet $pattern] {
    set bound_nets [bound_copies [sta::sta_to_db_net $net] $bound_nets]
    incr matched
  }
  if {!$matched} {
    utl::error FLW 975 "data-net bound: no net matches $pattern"
  }
}
set gate_pins [get_pins -quiet $::env(CTS_GATE_PATTERN)/GATE]
if {![llength $gate_pins]} {
  utl::error FLW 976 "data-net bound: no GATE pin under $::env(CTS_GATE_PATTERN)"
}
foreach pin $gate_pins {
  set bound_nets [bound_copies [sta::sta_to_db_net [get_net -of_objects $pin]] $bound_nets]
}

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $bound_nets [$net getName]] || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
utl::info FLW 977 [format "data-net bound %.2f ns on %d named nets, %d nets held" \
  $::env(DATA_SLEW_LIMIT) [dict size $bound_nets] [llength $held]]
set report [open $::env(REPORTS_DIR)/4_bound_nets.txt w]
puts $report "# nets under the data-net bound of $::env(DATA_SLEW_LIMIT) ns (flow/cts_repair.tcl)"
foreach name [lsort [dict keys $bound_nets]] {
  puts $report $name
}
close $report

set_max_transition -data_path $::env(DATA_SLEW_LIMIT) [get_clocks {core_clk reg_clk}]
repair_design_helper
foreach net $held {
  $net setDoNotTouch 0
}
set_max_transition -data_path $::env(LIBRARY_SLEW_LIMIT) [get_clocks {core_clk reg_clk}]
repair_design_helper
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
