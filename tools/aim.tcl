# ============================================================================
# aim.tcl : the flow's sign-off aim in an own timing session
# ============================================================================

# Sourced after the constraints by own scripts that run on the router, so
# that their estimates are read as the flow's steps read them (PNR_AIM).
if {[info exists ::env(PNR_AIM)] && $::env(PNR_AIM) ni {"" 0}} {
  if {$::env(PNR_AIM) eq "1"} {
    set_signoff_aim
  } else {
    set_signoff_aim {*}$::env(PNR_AIM)
  }
}
