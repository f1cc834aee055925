# ============================================================================
# grt_bound.tcl : named-net transition bound on global-route parasitics
# ============================================================================

# The repairs of global routing rebuild buffer trees under the Liberty limit
# alone, so the bound is applied once more, on global-route parasitics,
# before detailed routing, after the power recovery.
source $::env(FLOW_DIR)/bound_nets.tcl

estimate_parasitics -global_routing
global_route -start_incremental

# Power recovery: cells on paths with slack to spare are downsized, down to
# the setup slack that global-route parasitics leave (POWER_RECOVERY_SLACK,
# ns), which read about 0.3 ns worse than extraction (specification,
# release 3.0).
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_SLACK) -match_cell_footprint -verbose
bound_named_nets grt
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_bound.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
