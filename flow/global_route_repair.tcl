# =============================================================================
# global_route_repair.tcl : repairs on the global routes, each with a new route
# =============================================================================
#
# Sourced after the flow's global route (POST_GLOBAL_ROUTE_TCL). Slew,
# capacitance, setup and hold are repaired on the global routes' parasitics,
# the new and resized cells are legalized, and the whole block is then
# routed again from scratch. This is done SRL_GRT_ROUNDS times.
#
# A repair holds on the routes it was made on; a new route moves the
# slack. On run grid5 the first repair took setup from -273.2 to -39.7 ps
# and hold from -53.8 to -5.3 ps, and its new route read -106.1 and
# -30.6 ps. A second repair on that route met both (+0.7 and +10.1 ps, 394
# cells in 4 minutes), and its new route read -27.3 and -19.5 ps
# (runs/grt1.rst, section 14).
#
# The flow's own repair (SKIP_INCREMENTAL_REPAIR = 0) ends with an
# incremental route of the nets that the repair and legalization touched.
# After the hold repair that incremental route did not end: 94 minutes on
# run grt1, and more than an hour on run grid3, both stopped. A fresh route
# of the whole block took 22 to 25 minutes on every run so far.
#
# With srl_grt_define_only set, the file defines its procedures only, for
# flow/global_route_round.tcl and flow/global_route_restart.tcl.

set ::srl_grt_dir [file dirname [file normalize [info script]]]
source [file join $::srl_grt_dir hold_cells.tcl]

# A session of its own on a database of the stage, with the stage's
# settings (global_route_round.tcl, global_route_restart.tcl)
proc srl_grt_load {db} {
  load_design $db 4_cts.sdc
  source $::env(FASTROUTE_TCL)
  source [file join $::srl_grt_dir estimate_rc.tcl]
  set_placement_padding -global \
    -left $::env(SRL_GRT_REPAIR_PADDING) \
    -right $::env(SRL_GRT_REPAIR_PADDING)
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # A route read from a database that ended congested serves the estimate
  # only with this set (EST-0005 otherwise)
  grt::set_allow_congestion 1
}

proc srl_grt_report {label} {
  puts "srl routing: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc srl_grt_repair {round} {
  srl_grt_report "before repair $round on the global routes"

  # The repair routes each net that it changes again, to estimate its
  # wires. In a process that has routed the block, those incremental routes
  # take the iteration count of the last global_route call, and at 52 %
  # each of them met the congestion and ran all of its iterations: after 35
  # minutes run att4's repair had worked through 18,000 of 61,000 nets.
  # Their routes serve only the repair's estimates, since the whole block is
  # routed again after it (srl_grt_reroute), so they get
  # SRL_GRT_REPAIR_ITERATIONS iterations and may end congested.
  grt::set_congestion_iterations $::env(SRL_GRT_REPAIR_ITERATIONS)
  grt::set_allow_congestion 1
  puts "srl routing: incremental routes of the repair with $::env(SRL_GRT_REPAIR_ITERATIONS) iterations, congestion allowed"

  # Slew and capacitance with a margin (SRL_GRT_SLEW_MARGIN and
  # SRL_GRT_CAP_MARGIN, percent): the repair met the library's 320 ps on
  # these estimates, and att12's routed layout still had 520 pins over it
  # at SS in sign-off (worst 623.5 ps).
  log_cmd repair_design -verbose -slew_margin $::env(SRL_GRT_SLEW_MARGIN) \
    -cap_margin $::env(SRL_GRT_CAP_MARGIN)
  # Setup and hold in calls of their own, so that the log times each
  repair_timing_helper -setup
  srl_repair_hold

  srl_grt_report "after repair $round, on the global routes before the new route"

  # New and resized cells onto legal sites
  log_cmd detailed_placement
  check_placement -verbose
}

proc srl_grt_reroute {} {
  # The leaf rule (global_route.tcl) stays on for the new route, and the
  # horizontal layers M4 and M6, where the new routes overflowed, give it
  # more of their tracks (SRL_GRT_REROUTE_ADJUSTMENT). On run grid5's
  # restart database (runs/grt1.rst, section 14): with the rule and these
  # adjustments, no overflow after 8 minutes, setup -106.1 ps, hold
  # -30.6 ps and a worst clock-pin slew of 103.7 ps; with the rule cleared
  # and the same adjustments, -144.1 ps, -30.5 ps and 185.0 ps. With the
  # rule and the first route's adjustments, run grid4's new route still
  # overflowed after 30 iterations and began another 30 (GRT-0273).
  foreach layer {M4 M6} {
    set_global_routing_layer_adjustment $layer $::env(SRL_GRT_REROUTE_ADJUSTMENT)
  }
  puts "srl routing: new route with M4 and M6 adjusted to $::env(SRL_GRT_REROUTE_ADJUSTMENT)"

  # The whole block again, with the first route's other settings
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  log_cmd estimate_parasitics -global_routing

  srl_grt_report "after the new route"
}

# The stage's results, as the flow writes them after this hook
proc srl_grt_write_stage {} {
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}

# Each round of repair and new route runs in a process of its own
# (global_route_round.tcl), from the database of the round before. In the
# process that routed the block, the repair routes every net it changes
# again in the whole block's congestion: on run att7 the first repair took
# 2 h 36 min. Read from the first route's database in a new process, the
# same repair took 11.5 minutes and left setup at -232.8 ps and hold at
# -9.1 ps, against -234.3 and -69.4 ps (run att7r). The last round writes
# the stage's results.
proc srl_grt_rounds_from {first} {
  for {set round $first} {$round <= $::env(SRL_GRT_ROUNDS)} {incr round} {
    set ::env(SRL_GRT_ROUND) $round
    exec openroad -exit -no_splash -threads $::env(NUM_CORES) \
      [file join $::srl_grt_dir global_route_round.tcl] >@ stdout 2>@ stderr
  }
}

if {![info exists ::srl_grt_define_only] && $::env(SRL_GRT_ROUNDS) > 0} {
  write_db $::env(RESULTS_DIR)/5_1_grt_round0.odb
  srl_grt_rounds_from 1
  exit
}
