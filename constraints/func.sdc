# ============================================================================
# func.sdc : functional mode constraints for lufira_gcr
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The core period is the specification's 6.25 ns (160 MHz) or a speed
# grade's, given as CORE_PERIOD_NS: the sign-off configuration's mode
# variables, or the layout flow's environment (release 4.0's fast grade is
# 5.555 ns, 180 MHz). Every bound below that is one core period follows it.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 6.250
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 37.037 [get_ports reg_clk]

set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -setup 1.10 [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk reg_clk}]

# The specification's clock tree transition limit, which binds at the slow
# corner: 0.28 ns keeps a flop's launch within 2% of the fast grade's period
set_max_transition -clock_path 0.28 [get_clocks {core_clk reg_clk}]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan_mode low, which selects the synchronized resets
# and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_mode]

# The layout flow sets SCAN_ENABLE_FREE to leave scan_en unconstrained, so
# that the shift paths are timed and get hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
  # Functional mode holds scan_en low, which selects the functional data pins.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches only at the 40 ns shift clock, where sign-off times its
  # setup, so the layout times its hold alone.
  set_false_path -setup -from [get_ports scan_en]
}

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

# Chains 0 to 14 hold core_clk flops and chain 15 the reg_clk flops.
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

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference  [at_mean_arrival reg_clk]

# core_clk: samples, enable and scan inputs
set_input_delay  {*}$core_reference -max 2.5 $core_inputs
set_input_delay  {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 3.1 $video_outputs
set_output_delay {*}$core_reference -min 0.0 $video_outputs
set_output_delay {*}$core_reference -max 3.1 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# reg_clk: register port and the scan chain of the reg_clk flops
set_input_delay  {*}$reg_reference -max 17.0 $reg_inputs
set_input_delay  {*}$reg_reference -min 0.0  $reg_inputs
set_output_delay {*}$reg_reference -max 17.0 $reg_outputs
set_output_delay {*}$reg_reference -min 0.0  $reg_outputs
set_input_delay  {*}$reg_reference -max 2.5  [get_ports scan_in[15]]
set_input_delay  {*}$reg_reference -min 0.0  [get_ports scan_in[15]]
set_output_delay {*}$reg_reference -max 3.1  [get_ports scan_out[15]]
set_output_delay {*}$reg_reference -min 0.0  [get_ports scan_out[15]]

# Resets: their paths are bounded below, and the delays keep check_setup clean
set_input_delay  {*}$core_reference -max 2.5  [get_ports core_rst_n]
set_input_delay  {*}$core_reference -min 0.0  [get_ports core_rst_n]
set_input_delay  {*}$reg_reference  -max 17.0 [get_ports reg_rst_n]
set_input_delay  {*}$reg_reference  -min 0.0  [get_ports reg_rst_n]

# ============================================================================
# Asynchronous resets
# ============================================================================

# core_rst_n is asserted asynchronously and released through its own
# synchronizer, so its paths only need a bound of one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists between the reset pin and any clock.
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n is asserted asynchronously and released through its own
# synchronizer, so its paths only need a bound of one reg_clk period.
set_max_delay 37.037 -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold relation exists between the reset pin and any clock.
set_false_path -hold -from [get_ports reg_rst_n]

# ============================================================================
# Register port crossings
# ============================================================================

set command_words [get_cells {u_reg_port.cmd_write_q* u_reg_port.cmd_addr_q* u_reg_port.cmd_wdata_q*}]
set read_word     [get_cells u_reg_port.core_rdata_q*]

# The command words are held while the request level passes the two core_clk
# stages of u_req_sync, so one core_clk period bounds their skew.
set_max_delay $core_period -ignore_clock_latency -from $command_words -to [get_clocks core_clk]
# The command words are stable when core_clk reads them, so hold is not timed.
set_false_path -hold -from $command_words -to [get_clocks core_clk]

# The request level enters the first stage of u_req_sync, and one core_clk
# period keeps its own delay out of the synchronizer's settling time.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_reg_port.req_level_q*] -to [get_clocks core_clk]
# The synchronizer takes the request level at any phase, so hold is not timed.
set_false_path -hold -from [get_cells u_reg_port.req_level_q*] -to [get_clocks core_clk]

# The acknowledge level enters the first stage of u_ack_sync, and one reg_clk
# period keeps its own delay out of the synchronizer's settling time.
set_max_delay 37.037 -ignore_clock_latency -from [get_cells u_reg_port.ack_level_q*] -to [get_clocks reg_clk]
# The synchronizer takes the acknowledge level at any phase, so hold is not timed.
set_false_path -hold -from [get_cells u_reg_port.ack_level_q*] -to [get_clocks reg_clk]

# The read-data word is held while the acknowledge level passes the two
# reg_clk stages of u_ack_sync, so one reg_clk period bounds its skew.
set_max_delay 37.037 -ignore_clock_latency -from $read_word -to [get_clocks reg_clk]
# The read-data word is stable when reg_clk reads it, so hold is not timed.
set_false_path -hold -from $read_word -to [get_clocks reg_clk]

# The alive flag enters the first stage of u_alive_sync, and one reg_clk
# period keeps its own delay out of the synchronizer's settling time.
set_max_delay 37.037 -ignore_clock_latency -from [get_cells u_reg_port.core_alive_q*] -to [get_clocks reg_clk]
# The synchronizer takes the alive flag at any phase, so hold is not timed.
set_false_path -hold -from [get_cells u_reg_port.core_alive_q*] -to [get_clocks reg_clk]
