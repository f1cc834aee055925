# ============================================================================
# clock_tree_fault.sdc : tightened core_clk limit, for the clock tree check
# ============================================================================

# Read after func.sdc, this limit lies below the worst slew of the routed
# core_clk tree, so the check must fail on core_clk pins. The tree is built
# to a slew aim of 0.20 ns at the slow corner, so its worst pin can stand
# just under 0.20 ns (0.194 ns in run H6), and the limit is 0.15 ns.
set_max_transition -clock_path 0.15 [get_clocks core_clk]
