# ============================================================================
# shift_crossings_fault.sdc : hold uncertainty that the crossings can't meet
# ============================================================================

set_clock_uncertainty -hold 1.0 -from [get_clocks reg_clk] -to [get_clocks core_clk]
