# =============================================================================
# fastroute.tcl : global routing layers and capacities of srl
# =============================================================================

# M2 keeps the platform's quarter for pin access. Above it a fifth is
# kept, since run 11 ended with one overflow each on M2 and M4 and the
# router asked for 22 % at most.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.20

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
