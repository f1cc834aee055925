# ============================================================================
# enable_nets_fault.sdc : relaxed en_q tree, for the enable-net check
# ============================================================================

# The check must report this exception on the en_q tree of channel 1.
set_multicycle_path 2 -setup -through [get_nets u_ch1.en_q]
set_multicycle_path 1 -hold  -through [get_nets u_ch1.en_q]
