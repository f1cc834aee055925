# ============================================================================
# shift.sdc : scan shift mode constraints for lufira_gcr
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# Both clock ports run at the 25 MHz shift clock. Chains 0 to 14 shift on
# core_clk and chain 15 on reg_clk. Capture pulses both on the same edge, so
# paths between them are timed as synchronous at 40 ns, for setup and hold.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk  -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.19 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk reg_clk}]

# The specification's clock tree transition limit, which binds at the slow
# corner: 0.28 ns keeps a flop's launch within 2% of the fast grade's period
set_max_transition -clock_path 0.28 [get_clocks {core_clk reg_clk}]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan_mode high, which bypasses both reset synchronizers
# and opens the clock gates whose test enable is scan_mode.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so this mode times the shift paths, the capture
# paths at the shift clock, and scan_en itself to every scan enable and to
# the unit clock gates' test enables.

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

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference  [at_mean_arrival reg_clk]

set_input_delay  {*}$core_reference -max 8.0 $core_inputs
set_input_delay  {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 8.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

set_input_delay  {*}$reg_reference  -max 8.0 $reg_inputs
set_input_delay  {*}$reg_reference  -min 0.0 $reg_inputs
set_output_delay {*}$reg_reference  -max 8.0 $reg_outputs
set_output_delay {*}$reg_reference  -min 0.0 $reg_outputs

# Resets: their paths are bounded below, and the delays keep check_setup clean
set_input_delay  {*}$core_reference -max 8.0 [get_ports core_rst_n]
set_input_delay  {*}$core_reference -min 0.0 [get_ports core_rst_n]
set_input_delay  {*}$reg_reference  -max 8.0 [get_ports reg_rst_n]
set_input_delay  {*}$reg_reference  -min 0.0 [get_ports reg_rst_n]

# ============================================================================
# Asynchronous resets
# ============================================================================

# In shift mode each reset goes from its port to every flop of its domain
# and is held inactive while the chains shift, so its paths need only a
# bound of one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# No hold relation exists between a reset pin and any clock.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ============================================================================
# Register port crossings
# ============================================================================

# The crossings keep no exception in this mode. Their functional bounds rest
# on the handshake, but in a capture the chains load the command words and
# the levels with any value, so setup and hold are timed as on any path
# between the two clocks.
