# LAYER RESERVES
# The global router keeps a quarter of each layer's tracks in reserve for detailed routing, as the platform
# does, and none on M6, where the escapes of the SRAMs' M4 pins climb over the pin edges. A reserve of 20%
# on the other layers left 71 shorts after detailed routing, so it stays at 25% (M5 gets less at global
# route alone: see pre_global_route.tcl).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(M6_ROUTING_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
