# ============================================================================
# pins.tcl : port pins by edge, placed around the SRAM strips
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_ux  [expr {[$die xMax] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]
set middle  [expr {$die_uy / 2.0}]
set keepout $::env(FLOOR_KEEPOUT)

# Side pins are on Metal3 and north pins on Metal2. Bus pins stand 10 tracks apart on the side edges and 8 on the north edge.
set side_pitch  4.2
set north_pitch 3.84

# ============================================================================
# SRAM edges by query
# ============================================================================

proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "pins: $name is missing"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]
}

set north_bottom $die_uy
foreach role {u_est u_filter.u_seg_a u_filter.u_seg_b u_filter.u_seg_c} {
  lassign [macro_box u_ch1.$role.u_ram.u_macro] lx ly ux uy
  set north_bottom [expr {min($north_bottom, $ly)}]
}
lassign [macro_box u_ch1.u_filter.u_seg_a.u_ram.u_macro] - - gap_lx
lassign [macro_box u_ch1.u_filter.u_seg_b.u_ram.u_macro] gap_ux

# East pins stand above channel 0's strip, and above segment C where it is
# turned at the east end of the band.
set east_bottom 0.0
foreach role {u_est u_filter.u_seg_a u_filter.u_seg_b u_filter.u_seg_c} {
  lassign [macro_box u_ch0.$role.u_ram.u_macro] lx ly ux uy
  set east_bottom [expr {max($east_bottom, $uy)}]
}

# ============================================================================
# Placement procedures
# ============================================================================

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Pins of one group, centred on a coordinate along the edge.
proc place_group {names edge centre pitch} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set first  [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set index  0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set layer Metal3; set location [list 0.0 [expr {round($along / 0.42) * 0.42}]] }
      east  { set layer Metal3; set location [list [expr {[$die xMax] / double($dbu)}] [expr {round($along / 0.42) * 0.42}]] }
      north { set layer Metal2; set location [list [expr {round($along / 0.48) * 0.48}] [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ============================================================================
# West edge: clock, reset, samples, scan controls
# ============================================================================

set ch1_span [expr {$north_bottom - $middle}]

place_group {core_clk core_rst_n}                     west [expr {$keepout + 18.0}]             12.0
place_group [port_names sample_ch0*]                  west [expr {($keepout + $middle) / 2.0}] $side_pitch
place_group {sample_en}                               west $middle                             $side_pitch
place_group [port_names sample_ch1*]                  west [expr {$middle + $ch1_span / 3.0}]   $side_pitch
place_group [concat {scan_mode scan_en} [port_names scan_in*]] \
                                                      west [expr {$middle + 2.0 * $ch1_span / 3.0}] $side_pitch

# ============================================================================
# East edge: video and scan outputs
# ============================================================================

place_group [port_names video_ch0*]                   east [expr {($east_bottom + $middle) / 2.0}] $side_pitch
place_group {video_valid}                             east $middle                             $side_pitch
place_group [port_names video_ch1*]                   east [expr {$middle + $ch1_span / 3.0}]   $side_pitch
place_group [port_names scan_out*]                    east [expr {$middle + 2.0 * $ch1_span / 3.0}] $side_pitch

# ============================================================================
# North edge: register port, between segments A and B of channel 1
# ============================================================================

set register_pins [concat {reg_clk reg_rst_n reg_req reg_write} \
                     [port_names reg_addr*] [port_names reg_wdata*] {reg_ack} [port_names reg_rdata*]]
if {$north_pitch * [llength $register_pins] > $gap_ux - $gap_lx} {
  utl::error FLW 932 [format "pins: %d register port pins do not fit in the %.1f um gap" [llength $register_pins] [expr {$gap_ux - $gap_lx}]]
}
place_group $register_pins north [expr {($gap_lx + $gap_ux) / 2.0}] $north_pitch

# ============================================================================
# Check
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 933 "pins: no place for [join $unplaced {, }]"
}

# ============================================================================
# Core reset synchronizer beside its pin
# ============================================================================

source $::env(FLOW_DIR)/reset_region.tcl

# ============================================================================
# Router settings kept in the database
# ============================================================================

if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
  source $::env(PNR_SETTINGS_TCL)
}
