# ============================================================================
# place_hooks.tcl : port buffers and scan chains after global placement
# ============================================================================

source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
