# =============================================================================
# route_args.tcl : wires and detailed-route arguments for the ECO's routes
# =============================================================================

# Returns the arguments of the flow's own detailed route (detail_route.tcl of
# the flow scripts), with the given violation report and maze log.
proc srl_route_args {drc_report maze_log} {
  set args [list -output_drc $drc_report -output_maze $maze_log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  # A violation report after every ECO_DRC_REPORT_STEP iterations as well
  foreach {var flag} {ECO_DRC_REPORT_STEP -drc_report_iter_step
                      OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
                      REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
    if {[info exists ::env($var)] && $::env($var) ne ""} {
      lappend args $flag $::env($var)
    }
  }
  return $args
}

# Destroys the wires of the given nets, leaving supply nets alone; returns
# how many had wires.
proc srl_destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}
