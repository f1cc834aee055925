# ============================================================================
# write_def.tcl : DEF of a layout database for the open tools
# ============================================================================

read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
