# ============================================================================
# lufira_gcr_wrapper_shift.sdc : block budgets of mode shift at the wrapper's ports
# ============================================================================

# constraints/shift.sdc at the wrapper around the shift model. The block's
# budgets count from the clock arrival at one of its registers. The model
# holds no register, so each budget is moved by the arrival that the block
# session measured in mode shift (::block_arrival), late for max and early
# for min.

# ============================================================================
# Clocks
# ============================================================================

# Both clock ports run at the 25 MHz shift clock. The grade's core period
# bounds only the register port's crossings inside the block, which no port
# path passes, so CORE_PERIOD_NS has no figure here.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk  -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.19 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk reg_clk}]

# ============================================================================
# Mode
# ============================================================================

# Shift mode, as in the block: scan_mode held high and scan_en left free
set_case_analysis 1 [get_ports scan_mode]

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

set core_inputs  [concat [get_ports {sample_en sample_ch0[*] sample_ch1[*] scan_en}] $core_scan_in]
set reg_inputs   [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set core_outputs [concat [get_ports {video_valid video_ch0[*] video_ch1[*]}] $core_scan_out]
set reg_outputs  [get_ports {reg_ack reg_rdata[*] scan_out[15]}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk reg_clk core_rst_n reg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reg_inputs

set_load 0.020 $core_outputs
set_load 0.020 $reg_outputs

# ============================================================================
# Port budgets
# ============================================================================

set core_late  $::block_arrival(core_clk,max)
set core_early $::block_arrival(core_clk,min)
set reg_late   $::block_arrival(reg_clk,max)
set reg_early  $::block_arrival(reg_clk,min)

set_input_delay  -clock core_clk -max [expr {8.0 + $core_late}]  $core_inputs
set_input_delay  -clock core_clk -min [expr {0.0 + $core_early}] $core_inputs
set_output_delay -clock core_clk -max [expr {8.0 - $core_late}]  $core_outputs
set_output_delay -clock core_clk -min [expr {0.0 - $core_early}] $core_outputs

set_input_delay  -clock reg_clk -max [expr {8.0 + $reg_late}]   $reg_inputs
set_input_delay  -clock reg_clk -min [expr {0.0 + $reg_early}]  $reg_inputs
set_output_delay -clock reg_clk -max [expr {8.0 - $reg_late}]   $reg_outputs
set_output_delay -clock reg_clk -min [expr {0.0 - $reg_early}]  $reg_outputs

# Resets
set_input_delay  -clock core_clk -max [expr {8.0 + $core_late}]  [get_ports core_rst_n]
set_input_delay  -clock core_clk -min [expr {0.0 + $core_early}] [get_ports core_rst_n]
set_input_delay  -clock reg_clk  -max [expr {8.0 + $reg_late}]   [get_ports reg_rst_n]
set_input_delay  -clock reg_clk  -min [expr {0.0 + $reg_early}]  [get_ports reg_rst_n]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The block's bound of one shift period, with the clock latency ignored,
# can't be held against a model whose arcs include that latency. The resets
# are timed as clocked recovery checks here, and the block session does the
# same. No hold relation exists between a reset pin and any clock.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
