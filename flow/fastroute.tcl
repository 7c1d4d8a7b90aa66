# =============================================================================
# fastroute.tcl : global routing layers and capacities of srl
# =============================================================================

# M2 keeps the platform's quarter for pin access. Above it 15 % is kept:
# at 20 % the bank regions' placement still overflowed by 136 after 25
# iterations (route2), nearly all horizontal, around the index RAMs.
#
# SRL_GRT_M2_ADJUSTMENT and SRL_GRT_M3_ADJUSTMENT (config.mk) keep more of
# the two lowest layers for pin access in detailed routing. After the fourth
# iteration of run att4d's detailed route at 52 %, 18,600 of 21,543
# violations were on M2 to M4 and their vias, while its global route used
# M5 at 31 % and M7 at 10 % of their tracks.
set_global_routing_layer_adjustment M3-M7 0.15
set_global_routing_layer_adjustment M2 $::env(SRL_GRT_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3 $::env(SRL_GRT_M3_ADJUSTMENT)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
