# =============================================================================
# global_route_round.tcl : one round of repair and new global route
# =============================================================================
#
# Started by global_route_repair.tcl, one process a round, with
# SRL_GRT_ROUND the round. It reads the database of the round before and
# writes its own, or the stage's results in the last round.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
set ::srl_grt_define_only 1
source [file join [file dirname [info script]] global_route_repair.tcl]

set round $::env(SRL_GRT_ROUND)
srl_grt_load 5_1_grt_round[expr {$round - 1}].odb

# Parasitics of the routes that the database holds
log_cmd estimate_parasitics -global_routing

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
