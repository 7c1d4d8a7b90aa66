# =============================================================================
# global_route_restart.tcl : the new global routes from the restart database
# =============================================================================
#
# Runs the rounds of global_route_repair.tcl from the first new route on,
# from 5_1_grt_repaired.odb, the database that the first repair wrote
# before its new route, and writes the stage's results as the flow would
# (5_1_grt.odb, 5_1_grt.sdc). For a run whose new route failed or was
# stopped:
#
#   make -C $FLOW_HOME ... run RUN_SCRIPT=flow/global_route_restart.tcl
#
# with the settings of flow/config.mk.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
set ::srl_grt_define_only 1
source [file join [file dirname [info script]] global_route_repair.tcl]

srl_grt_load 5_1_grt_repaired.odb
srl_grt_reroute

if {$::env(SRL_GRT_ROUNDS) > 1} {
  write_db $::env(RESULTS_DIR)/5_1_grt_round1.odb
  srl_grt_rounds_from 2
} else {
  srl_grt_write_stage
}
