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
# it to), on the nets into every clock gate's enable and on the nets into
# the SRAMs' inputs: broadcast nets, whose edge reaches many endpoints at
# once, the gates' enables, and the SRAM inputs, whose Liberty limit is
# 0.595 ns and whose setup grows by about 0.9 ns per ns of slew. Every
# other net keeps the Liberty limit, and setup, hold, fanout and
# capacitance repair do the rest.
#
# repair_design runs twice: first with the bound on the named nets and
# every other net held (flow/bound_nets.tcl), then with the Liberty limit
# on all nets. The written SDC, which the later stages read, holds the
# Liberty limit only, and the bound is applied again after the repairs of
# global routing. The sign-off constraints are not changed.
source $::env(FLOW_DIR)/bound_nets.tcl
bound_named_nets cts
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

# ============================================================================
# Shift-mode hold
# ============================================================================

source $::env(FLOW_DIR)/shift_hold.tcl
