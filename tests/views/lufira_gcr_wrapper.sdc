# ============================================================================
# lufira_gcr_wrapper.sdc : block budgets at the wrapper's ports
# ============================================================================

# The block's budgets count from the clock arrival at one of its registers.
# The model holds no register, so each budget is moved by the arrival that
# the block session measured (::block_arrival), late for max and early for
# min.

# ============================================================================
# Clocks
# ============================================================================

# The core period of the grade that the block is checked at, as in
# constraints/func.sdc
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 6.250
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 37.037       [get_ports reg_clk]

set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -setup 1.10 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk reg_clk}]

# ============================================================================
# Mode
# ============================================================================

# Functional mode, as in the block: scan_mode and scan_en held low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port groups
# ============================================================================

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports scan_in[$chain]]
  lappend core_scan_out [get_ports scan_out[$chain]]
}

set core_inputs   [concat [get_ports {sample_en sample_ch0[*] sample_ch1[*] scan_mode scan_en}] $core_scan_in]
set reg_inputs    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set video_outputs [get_ports {video_valid video_ch0[*] video_ch1[*]}]
set core_outputs  $core_scan_out
set reg_outputs   [get_ports {reg_ack reg_rdata[*]}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk core_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in[15]]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_clk reg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $reg_inputs

set_load 0.050 $video_outputs
set_load 0.020 $core_outputs
set_load 0.020 [get_ports scan_out[15]]
set_load 0.020 $reg_outputs

# ============================================================================
# Port budgets
# ============================================================================

set core_late  $::block_arrival(core_clk,max)
set core_early $::block_arrival(core_clk,min)
set reg_late   $::block_arrival(reg_clk,max)
set reg_early  $::block_arrival(reg_clk,min)

# core_clk: samples, enable and scan inputs
set_input_delay  -clock core_clk -max [expr {2.5 + $core_late}]  $core_inputs
set_input_delay  -clock core_clk -min [expr {0.0 + $core_early}] $core_inputs
set_output_delay -clock core_clk -max [expr {3.1 - $core_late}]  $video_outputs
set_output_delay -clock core_clk -min [expr {0.0 - $core_early}] $video_outputs
set_output_delay -clock core_clk -max [expr {3.1 - $core_late}]  $core_outputs
set_output_delay -clock core_clk -min [expr {0.0 - $core_early}] $core_outputs

# reg_clk: register port and the scan chain of the reg_clk flops
set_input_delay  -clock reg_clk -max [expr {17.0 + $reg_late}]  $reg_inputs
set_input_delay  -clock reg_clk -min [expr {0.0 + $reg_early}]  $reg_inputs
set_output_delay -clock reg_clk -max [expr {17.0 - $reg_late}]  $reg_outputs
set_output_delay -clock reg_clk -min [expr {0.0 - $reg_early}]  $reg_outputs
set_input_delay  -clock reg_clk -max [expr {2.5 + $reg_late}]   [get_ports scan_in[15]]
set_input_delay  -clock reg_clk -min [expr {0.0 + $reg_early}]  [get_ports scan_in[15]]
set_output_delay -clock reg_clk -max [expr {3.1 - $reg_late}]   [get_ports scan_out[15]]
set_output_delay -clock reg_clk -min [expr {0.0 - $reg_early}]  [get_ports scan_out[15]]

# Resets
set_input_delay  -clock core_clk -max [expr {2.5 + $core_late}]  [get_ports core_rst_n]
set_input_delay  -clock core_clk -min [expr {0.0 + $core_early}] [get_ports core_rst_n]
set_input_delay  -clock reg_clk  -max [expr {17.0 + $reg_late}]  [get_ports reg_rst_n]
set_input_delay  -clock reg_clk  -min [expr {0.0 + $reg_early}]  [get_ports reg_rst_n]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The block's bound of one period, with the clock latency ignored, can't
# be held against a model whose arcs include that latency. The resets are
# timed as clocked recovery checks here, and the block session does the same.
# No hold relation exists between a reset pin and any clock.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
