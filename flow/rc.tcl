# ============================================================================
# rc.tcl : wire and via RC for estimates at each corner
# ============================================================================

# ============================================================================
# Values
# ============================================================================

# Per-layer figures (kohm/um, pF/um at the typical corner) are fitted to the
# sign-off extraction of L8 (make rc-fit, scripts/rc_fit.py): each net's
# routed length by layer and via count against its extracted resistance
# and capacitance. The platform's own values read Metal2 and Metal3 five
# times too resistive and Metal5 30% light. Metal1 carries no routed wire
# and keeps the platform's values. make rc-correlation sets the estimates
# against the extraction on the worst 200 endpoints.
set layer_rc {
  Metal1    8.54576e-03 1.00000e-10
  Metal2    4.50408e-04 1.32946e-04
  Metal3    4.50086e-04 1.64794e-04
  Metal4    4.37803e-04 1.33471e-04
  Metal5    4.31496e-04 1.22041e-04
  TopMetal1 1.28049e-05 1.11612e-04
}
set signal_rc {4.42382e-04 1.41499e-04}
set clock_rc  {4.27220e-04 1.35704e-04}

# Via resistances of the technology LEF, which sign-off's extraction also
# uses (kohm). The platform's file gives a tenth of these, and the router
# writes them onto the technology, where the final extraction reads them.
set via_res {
  Via1    20.0e-3
  Via2    20.0e-3
  Via3    20.0e-3
  Via4    20.0e-3
  TopVia1 4.0e-3
  TopVia2 2.2e-3
}

# Sign-off scales the capacitance of its extraction by corner (the C_UNIT of
# its SPEF files), so the estimates take the same factors.
set cap_factor {
  slow 1.12
  typ  1.00
  fast 0.88
}

# ============================================================================
# Corners
# ============================================================================

set rc_corners {}
if {[info exists ::env(CORNERS)]} {
  set rc_corners $::env(CORNERS)
}
if {![llength $rc_corners]} {
  utl::error FLW 981 "rc.tcl: CORNERS is empty, so no capacitance factor applies"
}

# A hook that adds the scenes of another mode names each one as a prefix
# and its corner, and sets rc_scene_prefix before it reads this file
# (flow/shift_hold.tcl).
if {![info exists rc_scene_prefix]} {
  set rc_scene_prefix ""
}

foreach corner $rc_corners {
  if {![dict exists $cap_factor $corner]} {
    utl::error FLW 982 "rc.tcl: no capacitance factor for corner $corner"
  }
  set factor [dict get $cap_factor $corner]
  set scene  $rc_scene_prefix$corner

  foreach {layer res cap} $layer_rc {
    set_layer_rc -corner $scene -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
  }
  lassign $signal_rc res cap
  set_wire_rc -corner $scene -signal -resistance $res -capacitance [expr {$cap * $factor}]
  lassign $clock_rc res cap
  set_wire_rc -corner $scene -clock -resistance $res -capacitance [expr {$cap * $factor}]
}

# Given without a corner, the via values also reach the technology.
foreach {via res} $via_res {
  set_layer_rc -via $via -resistance $res
}
