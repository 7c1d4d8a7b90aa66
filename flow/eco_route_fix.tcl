# =============================================================================
# eco_route_fix.tcl : the ECO's last routing violations, routed again
# =============================================================================
#
# Reads the ECO's routed database (ECO_ROUTED_DB, written by eco.tcl before
# fill) and the router's violation report of the ECO's detailed route
# (ECO_ROUTE_DRC). Every signal net that the report names loses its wires,
# and the router runs again on the routed layout: it routes those nets in
# its first iterations and leaves the other routed nets alone until its
# repair iterations. Without a violation the database passes through.
# Fill follows, and the result is written as the variant's 6_1_fill.odb.
# Every stage after it reads that database with the ECO's SDC.
#
# On run clean2 the ECO's whole detailed route ended its 17 iterations with
# 32 violations, 13 of them on one net, in two spots of the die.

source $::env(SCRIPTS_DIR)/util.tcl
# check_placement at the end reads the cells through the timer
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]

# A report without its file is a failure, not an empty list.
if {![file readable $::env(ECO_ROUTE_DRC)]} {
  utl::error FLW 987 "ECO route fix: no violation report $::env(ECO_ROUTE_DRC)"
}
set violations 0
set names [dict create]
set fh [open $::env(ECO_ROUTE_DRC) r]
while {[gets $fh line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
    foreach src [split [string trim $srcs]] {
      if {[regexp {^net:(.+)$} $src -> name]} {
        dict set names $name 1
      }
    }
  }
}
close $fh

set nets {}
dict for {name _} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 986 "ECO route fix: net $name of the violation report is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend nets $net
}
utl::info FLW 985 "ECO route fix: $violations violations in the ECO's route, on [llength $nets] signal nets."

# A route that left more than ECO_ROUTE_FIX_LIMIT violations is not routed
# again here: routing its nets again takes as long as a whole route. The
# layout goes on with its violations, which sign-off's routing, LVS and DRC
# checks then report.
#
# With ECO_ROUTE_FIX_RIPUP set to none, the violations' nets keep their
# wires: the router runs on the routed layout as it stands, its first three
# iterations route only the nets without wires (those of ECO_ROUTE_FIX_PINS
# and of earlier tries' pins, below), and its repair iterations then rip up
# and route again the nets near each violation.
set limit $::env(ECO_ROUTE_FIX_LIMIT)
set ripup $::env(ECO_ROUTE_FIX_RIPUP)
if {$ripup ni {nets none}} {
  utl::error FLW 923 "ECO route fix: ECO_ROUTE_FIX_RIPUP is '$ripup', not nets or none"
}
if {$violations > $limit} {
  utl::warn FLW 983 "ECO route fix: $violations violations, over $limit; the nets are not routed again."
} elseif {$violations > 0} {
  remove_fillers
  source [file join [file dirname [info script]] route_args.tcl]
  if {$ripup eq "nets"} {
    set destroyed [srl_destroy_wires $nets]
    utl::info FLW 984 "ECO route fix: wires of $destroyed nets destroyed."
  } else {
    utl::info FLW 924 "ECO route fix: no wire destroyed; the router repairs the routed layout."
  }

  # The nets of every cell pin named in ECO_ROUTE_FIX_PINS (such as SE)
  # lose their wires first. On att13's routed layout, with every wire
  # kept, three tries in a row each stopped in the first iteration at
  # another register's scan enable pin without access point (DRT-1231).
  set pin_names {}
  if {[info exists ::env(ECO_ROUTE_FIX_PINS)]} {
    set pin_names $::env(ECO_ROUTE_FIX_PINS)
  }
  if {[llength $pin_names] > 0} {
    set named [dict create]
    foreach inst [$block getInsts] {
      foreach pin_name $pin_names {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set named [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    set destroyed [srl_destroy_wires [dict values $named]]
    utl::info FLW 928 "ECO route fix: wires of $destroyed of the [dict size $named] nets of the pins $pin_names destroyed."
  }

  # A pin that an earlier try found without access point (DRT-1231, listed
  # in eco_fix_access_pins.txt) loses its net's wires, and so does every net
  # with a wire or via on M1 or M2 over its cell, as in the ECO's
  # incremental route (eco.tcl).
  source [file join [file dirname [info script]] eco_nets.tcl]
  set access_file $::env(REPORTS_DIR)/eco_fix_access_pins.txt
  set access_pins [srl_access_pins $access_file]
  if {[llength $access_pins] > 0} {
    lassign [srl_pin_cells_nets $block $access_pins $access_file "ECO route fix" 925] cells skip
    set pin_nets [dict values $skip]
    set bin [expr {2 * [$block getDbUnitsPerMicron]}]
    set over [srl_blocking_nets $block [srl_box_bins $cells 0 $bin] $bin $skip]
    set destroyed [srl_destroy_wires [concat $pin_nets $over]]
    utl::info FLW 926 "ECO route fix: [llength $access_pins] pins from earlier tries; wires of $destroyed of their\
      [llength $pin_nets] nets and the [llength $over] nets over their cells destroyed."
  }

  # The flow's route arguments, as in eco.tcl. A pin without access point
  # ends the session and goes to eco_fix_access_pins.txt for the next try,
  # which the rule starts in a new session.
  set route_args [srl_route_args $::env(REPORTS_DIR)/eco_fix_route_drc.rpt $::env(RESULTS_DIR)/eco_fix_maze.log]
  set stopped [srl_detailed_route_or_pins $route_args $access_file 1]
  if {[llength $stopped] > 0} {
    lassign $stopped message pins
    utl::error FLW 927 "ECO route fix: detailed route stopped with $message (pins without access point: [join $pins {, }])"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_fix_antennas.log
}

# A layout from before the flow named the widened memories' flip-flops
# after the RTL takes those names here, from the list that the ECO's rule
# copied (register_names.tcl); a newer one has them already.
source [file join [file dirname [info script]] register_names.tcl]
srl_register_names $block $::env(RESULTS_DIR)/register_names.txt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The SDC is the ECO's (eco_routed.sdc, copied by the flow's rule): this
# session reads no constraints.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
