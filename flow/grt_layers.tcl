# ============================================================================
# grt_layers.tcl : global routing layers and capacity by layer
# ============================================================================

# Crowding on Metal2 slows detailed routing most, so the lower layers give up
# more of their capacity than the upper ones.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2    0.50
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# No cell stands within the macros' halo, so Metal2 there gives no tracks to
# cell pins and keeps the upper layers' share. The pin-access wires at the
# corner of a turned SRAM overflowed the general share by one track (runs
# L8a and L8c).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  $::env(ROUTE_MACRO_BAND)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]] \
    -layer Metal2 -adjustment 0.15
}
