# ============================================================================
# grt_layers.tcl : global routing layers and capacity by layer
# ============================================================================

# Crowding on Metal2 slows detailed routing most, so the lower layers give up
# more of their capacity than the upper ones.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
