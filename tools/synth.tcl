# ============================================================================
# synth.tcl : gatesyn synthesis of lufira_gcr
# ============================================================================

# ============================================================================
# Settings
# ============================================================================

# Inputs come from the environment that tools.mk sets.
set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set sram    $::env(SRAM_VIEWS)
set macros  {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The standard cells come first, since the first library sets the units.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/${macro}.lef
}

# Scan flops come in only by the swap after the floorplan, clock gates only
# by instance, and delay cells only through hold repair.
set_dont_use {
  sg13g2_sdfrbp*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_dlygate*
  sg13g2_antennanp
  sg13g2_decap*
  sg13g2_fill*
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# ============================================================================
# Register rules
# ============================================================================

# Registers keep their RTL names and values, so that sign-off can pair them
# with the RTL and the scan swap can find every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

# SYNTH_TAPS, where set, overrides the top's TAPS for the cell-count sweep.
set params {}
if {[info exists ::env(SYNTH_TAPS)] && $::env(SYNTH_TAPS) ne ""} {
  lappend params -parameter TAPS=$::env(SYNTH_TAPS)
  puts "TAPS set to $::env(SYNTH_TAPS)"
}
read_rtl -top $top {*}$params {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An instantiated clock gate whose enable is held open would be swept.
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort high -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

write_netlist $out_dir/$top.v
report_results            > $out_dir/synth_results.txt
report_cell_usage         > $out_dir/synth_cells.txt
report_design_area        > $out_dir/synth_area.txt
report_estimate           > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
