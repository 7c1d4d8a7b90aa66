# =============================================================================
# fastroute.tcl : global routing layers and capacities of srl
# =============================================================================

# M2 keeps the platform's quarter for pin access. Above it 15 % is kept:
# at 20 % the bank regions' placement still overflowed by 136 after 25
# iterations (route2), nearly all horizontal, around the index RAMs.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
