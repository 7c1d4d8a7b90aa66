# =============================================================================
# global_route_round.tcl : one round of repair and new global route
# =============================================================================
#
# Started by global_route_repair.tcl, one process a round, with
# SRL_GRT_ROUND the round. It reads the database of the round before and
# writes its own, or the stage's results in the last round.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
set round $::env(SRL_GRT_ROUND)
load_design 5_1_grt_round[expr {$round - 1}].odb 4_cts.sdc

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] estimate_rc.tcl]
set_placement_padding -global \
  -left $::env(SRL_GRT_REPAIR_PADDING) \
  -right $::env(SRL_GRT_REPAIR_PADDING)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics of the routes that the database holds
log_cmd estimate_parasitics -global_routing

set ::srl_grt_define_only 1
source [file join [file dirname [info script]] global_route_repair.tcl]

# The new routes run without the clock leaf rule, which detailed routing
# clears anyway (detail_route.tcl). At 52 % the first route gave it up on
# one net after 50 iterations (GRT-0273) and routed again (run att9).
source [file join [file dirname [info script]] clock_rules.tcl]
puts "srl routing: non-default rule cleared on [srl_clear_clock_rules] clock nets"

srl_grt_repair $round
if {$round == 1} {
  # A restart point, should the new route fail
  write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
}
srl_grt_reroute

if {$round < $::env(SRL_GRT_ROUNDS)} {
  write_db $::env(RESULTS_DIR)/5_1_grt_round$round.odb
} else {
  srl_grt_write_stage
}
