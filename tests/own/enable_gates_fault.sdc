# ============================================================================
# enable_gates_fault.sdc : late enable at one unit gate
# ============================================================================

set_max_delay 0.1 -to [get_pins u_ch0.u_place.u_cg_unit.u_cell/GATE]
