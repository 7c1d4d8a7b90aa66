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

# Returns the pins listed in file, one to a line, that earlier tries found
# without access point; none if the file does not exist yet.
proc srl_access_pins {file} {
  if {![file readable $file]} {
    return {}
  }
  set fh [open $file r]
  set pins [lsort -unique [split [string trim [read $fh]] "\n"]]
  close $fh
  return $pins
}

# Runs the detailed route with the given arguments. If it stops, the pins
# that it reported without access point (DRT-1231) are appended to file
# when record is set, and the call returns {message pins}; it returns an
# empty list when the route ends.
proc srl_detailed_route_or_pins {route_args file record} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    lappend pins $pin
  }
  if {$record && [llength $pins] > 0} {
    set fh [open $file a]
    puts $fh [join $pins "\n"]
    close $fh
  }
  return [list $message $pins]
}

# Returns the cells of the given pins and a dictionary of their nets by
# name; a pin not in the block is error id of FLW, reported for where.
proc srl_pin_cells_nets {block pins file where id} {
  set cells {}
  set nets [dict create]
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW $id "$where: pin $pin of $file is not in the database"
    }
    lappend cells [$iterm getInst]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [list $cells $nets]
}
