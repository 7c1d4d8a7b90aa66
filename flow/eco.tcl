# =============================================================================
# eco.tcl : timing repair of the routed srl on sign-off's parasitics
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Wire resistance and capacitance for the nets that the repair adds
# (RSZ-0089 without them)
source $::env(SET_RC_TCL)

# Parasitics of the routed layout for each corner, and the SDC as the tree left it
proc read_parasitics {} {
  dict for {corner path} $::env(ECO_SPEF) {
    read_spef -corner $corner $path
  }
}
read_parasitics
set ::clock_tree_built 1
# scan_en stays free (SCAN_EN_FREE from the flow's settings), as in the
# flow's own repairs, so that hold repair also covers the shift paths
source $::env(SRL_FUNC_SDC)
read_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# As after the tree (cts.tcl): scan_en holds still in functional mode, so
# its setup paths are not repaired; sign-off's modes hold it by case
# analysis. Without this the ECO saw 7,337 failing setup endpoints on pad1,
# most of them scan_en's, against the real misses.
proc scan_en_exception {} {
  set_false_path -setup -from [get_ports scan_en]
}
scan_en_exception

puts "srl eco: before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# -----------------------------------------------------------------------------
# Nets before the repair
# -----------------------------------------------------------------------------

# A net whose pins change, move or change shape loses its wires and is
# routed again. The pin boxes are compared, not the cells' origins: on run
# clean1 the origins missed cells that a resize had widened in place, and
# a swap of threshold voltage keeps every box, so it changes no net.
proc pin_box {iterm} {
  set box [$iterm getBBox]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_box $iterm]
  }
  return [lsort $pins]
}

proc cell_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    lappend pins [pin_box $iterm]
  }
  return $pins
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}

set before_cells [dict create]
set before_pins [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
  dict set before_pins [$inst getName] [cell_signature $inst]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers

# ECO_REPAIR = vt: setup by threshold voltage alone (eco_vt.tcl). No cell
# moves and no pin changes shape, so every wire stays, and the routed
# database goes on to the route fix (eco_route_fix.tcl) with the routed
# layout's own violation report (ECO_SPREAD_DRC), whose nets it routes
# again if they are few enough. Any net whose pins changed is an error.
if {$::env(ECO_REPAIR) ni {full vt}} {
  utl::error FLW 915 "ECO: ECO_REPAIR is $::env(ECO_REPAIR), not full or vt"
}
if {$::env(ECO_REPAIR) eq "vt"} {
  source [file join [file dirname [info script]] eco_vt.tcl]
  srl_vt_swap_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_VT_HOLD_MARGIN) $::env(ECO_VT_SLVT_LIMIT) \
    $::env(ECO_VT_ROUNDS)
  puts "srl eco: after the threshold voltage swaps, on the parasitics read"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_signature $net]} {
      incr changed
    }
  }
  if {$changed > 0} {
    utl::error FLW 916 "ECO: $changed nets changed pins in a threshold voltage repair"
  }
  if {![file readable $::env(ECO_SPREAD_DRC)]} {
    utl::error FLW 917 "ECO: no violation report $::env(ECO_SPREAD_DRC) of the routed layout"
  }
  file copy -force $::env(ECO_SPREAD_DRC) $::env(REPORTS_DIR)/eco_route_drc.rpt
  write_db $::env(RESULTS_DIR)/eco_routed.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_routed.sdc
  exit
}

# The global routes as the flow left them: its layer adjustments, with M4
# and M6 as for the new routes after the repairs (global_route_repair.tcl)
source $::env(FASTROUTE_TCL)
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $::env(SRL_GRT_REROUTE_ADJUSTMENT)
}

# The clock nets' non-default rules come off: with the leaf rule on, the
# incremental route stopped with GRT-0183 (heap underflow) inside the hold
# repair on run grid5k's global routes (runs/grt1.rst, section 14). The
# routed clock wires keep their width; only nets routed again lose it.
source [file join [file dirname [info script]] clock_rules.tcl]
utl::info FLW 996 "ECO: non-default rule cleared on [srl_clear_clock_rules] clock nets."

# The global route after the repair: whole by default (ECO_GLOBAL_ROUTE).
# On att12_eco the incremental route's guides gave 128,197 and 97,871
# violations after the detailed route's iterations 0 and 1, where the
# flow's whole route of att12 had given 59,021 and 31,464; on clean3 the
# two had been alike (50,613 and 49,887 after iteration 0).
set grt_mode $::env(ECO_GLOBAL_ROUTE)
if {$grt_mode ni {whole incremental}} {
  utl::error FLW 969 "ECO: ECO_GLOBAL_ROUTE is $grt_mode, not whole or incremental"
}
if {$grt_mode eq "incremental"} {
  global_route -start_incremental
}

# Clock leaves whose registers lie far apart get a buffer for each group
# (clock_split.tcl): the tree builder left leaves of up to 120 um under the
# clock gates, whose clock-pin slew missed sign-off's limit.
source [file join [file dirname [info script]] clock_split.tcl]
srl_split_clock_leaves $::env(SRL_CLOCK_SPLIT_SPAN) $::env(CTS_BUF_LIST) clkbuf_split

# aclk against clk on the routed layout: the tree's estimate put aclk at the
# mean of clk, but routed clock wires made clk's arrival about 100 ps later
# (run full2: 448.0 against 541.2 ps at SS). More of the tree's delay cells
# go on aclk's pin, as the tree stage placed them, and the SDC is read again,
# since port budgets count from each clock's mean arrival.
source [file join [file dirname [info script]] aclk_delay.tcl]
srl_delay_aclk aclk_eco_delay 992 993 "ECO: "
source $::env(SRL_FUNC_SDC)
read_parasitics
scan_en_exception

# Slew and capacitance first: detailed routing and extraction move them
# from what the repair on global routes saw.
repair_design -verbose

# repair_design buffers a net on its placement estimate, so a routed net
# that the route detoured keeps its slew: on att12, after the call above,
# an AOI211x1 still drove 27.8 fF at 406 ps into the worst setup path
# (-99.5 ps after a whole setup repair). Long nets are buffered by their
# length (ECO_MAX_WIRE_LENGTH um), and every driver whose slew on the
# routed parasitics still stands over ECO_SLEW_BUFFER_LIMIT ps gets a
# buffer beside it (eco_slew.tcl). Probes on att12's final database, on
# sign-off's parasitics: the whole setup repair after both ended at
# +0.4 ps and hold at +8.0 ps; after the length buffers alone at -39.9 ps,
# after the slew buffers alone at -59.0 ps, and after neither at -99.5 ps.
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -verbose
source [file join [file dirname [info script]] eco_slew.tcl]
srl_slew_buffers $::env(ECO_SLEW_BUFFER_LIMIT) $::env(ECO_SLEW_BUFFER_CELL)

# The whole setup repair: every failing endpoint, buffering and cloning
# among the moves, and the last gasp. With the flow's own sequence and 10%
# of the endpoints, att12's worst path stayed at -93.7 ps.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_SEQUENCE) \
  -repair_tns 100 -verbose
# The kit's hold cells, as in the flow's own hold repairs (hold_cells.tcl)
source [file join [file dirname [info script]] hold_cells.tcl]
srl_repair_hold

puts "srl eco: after the repair, on the parasitics read and estimated"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Only new and resized cells move: the others stay locked through
# legalization, and are placed again after it. The new cells keep the
# flow's padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT), as every stage of
# the flow sets it before legalizing.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Cells in the routed layout's violation spots (eco_spread.tcl) get more
# padding and move with the new cells, so that the route finds room there.
source [file join [file dirname [info script]] eco_spread.tcl]
set spread [srl_spread_cells $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $spread $inst]} continue
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 994 "ECO: [llength $locked] unchanged cells locked for legalization."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    lappend changed $net
  }
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [cell_signature $inst]} {
    lappend moved $inst
  }
}

# With the rules cleared, the incremental route still stopped with GRT-0183
# on one of the new hold buffers' nets on grid5r2's global routes, each
# time at the same net; a whole new global route after it ended without
# overflow in 9 minutes.
if {$grt_mode eq "whole"} {
  # Every signal net loses its wires first: with them kept, the global
  # router took them as blockages and routed only the changed nets (on
  # att12_eco 211,367 um with 6,545 overflows, where the flow's route of
  # att12 had 1,005,216 um without overflow).
  source [file join [file dirname [info script]] route_args.tcl]
  set destroyed [srl_destroy_wires [$block getNets]]
  utl::info FLW 968 "ECO: wires of $destroyed signal nets destroyed; routing the whole block globally."
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} elseif {[catch {global_route -end_incremental} message]} {
  utl::warn FLW 997 "ECO: incremental global route failed ($message); routing the whole block globally again."
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The wires go after the incremental global route: destroyed before it,
# on clean1 they made it route every net again, and it was still in its
# maze routing on one thread after 22 minutes when it was stopped.
source [file join [file dirname [info script]] route_args.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]

# Whole, the default: every signal net loses its wires, and the route runs
# on the kept guides, as the flow's own route does (clean3: 17 iterations,
# 1 h 23 min on 14 threads, 36.6 GB, 32 violations left for the route fix).
# Incremental (SRL_ECO_ROUTE=incremental): the changed nets lose their
# wires, and with ECO_ROUTE_MARGIN set (um) so do the nets whose wires or
# vias on M1 and M2 stand over a new, moved or reshaped cell. A pin that an
# earlier try found without access point (DRT-1231, in eco_access_pins.txt)
# adds its net and the nets over its cell. The router keeps every other
# wire: its iterations 0 to 2 route only the nets without wires and leave
# the kept ones in place.
# The incremental route is not the default. On clean3's layout, with 944
# nets to route, iteration 0 ended at 31,676 violations (the whole route:
# 50,613) after 26.6 min on 4 threads at 26.6 GB, since every iteration
# still visits the whole die, and iteration 1 stood at 19,069 when it
# stopped on DRT-1231 at a RAM pin of a kept net; the first try had
# stopped the same way at a register's scan enable, also on a kept net.
# Unrouting the nets over the moved cells as well made it worse (16,649
# against 10,312 at 30 % of iteration 0).
set route_mode whole
if {[info exists ::env(SRL_ECO_ROUTE)] && $::env(SRL_ECO_ROUTE) ne ""} {
  set route_mode $::env(SRL_ECO_ROUTE)
}
if {$route_mode ni {incremental whole}} {
  utl::error FLW 976 "ECO route: SRL_ECO_ROUTE is $route_mode, not incremental or whole"
}

set access_file $::env(REPORTS_DIR)/eco_access_pins.txt
if {$route_mode eq "incremental"} {
  set unrouted [dict create]
  foreach net $changed {
    dict set unrouted [$net getName] $net
  }
  set access_pins [srl_access_pins $access_file]
  lassign [srl_pin_cells_nets $block $access_pins $access_file "ECO route" 977] access_cells pin_nets
  set unrouted [dict merge $unrouted $pin_nets]
  set covered $access_cells
  set margin 0
  if {$::env(ECO_ROUTE_MARGIN) ne "off"} {
    set covered [concat $moved $access_cells]
    set margin [expr {round($::env(ECO_ROUTE_MARGIN) * [$block getDbUnitsPerMicron])}]
  }
  set blocking {}
  if {[llength $covered] > 0} {
    set bin [expr {2 * [$block getDbUnitsPerMicron]}]
    set blocking [srl_blocking_nets $block [srl_box_bins $covered $margin $bin] $bin $unrouted]
  }
  set unrouted_nets [concat [dict values $unrouted] $blocking]
  set destroyed [srl_destroy_wires $unrouted_nets]
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr kept
    }
  }
  utl::info FLW 995 "ECO route: incremental; [llength $changed] nets changed, [llength $moved] cells new, moved or reshaped,\
    [llength $access_pins] pins from earlier tries, [llength $blocking] nets with wires over the cells covered;\
    [llength $unrouted_nets] nets to route ($destroyed had wires), $kept routed nets kept."
} else {
  set reason "selected"
  if {[info exists ::env(SRL_ECO_ROUTE_AFTER)] && $::env(SRL_ECO_ROUTE_AFTER) eq "incremental"} {
    set reason "fallback after the incremental route failed"
  }
  set destroyed [srl_destroy_wires [$block getNets]]
  utl::info FLW 995 "ECO route: whole reroute ($reason); [llength $changed] nets changed;\
    wires of all $destroyed routed signal nets destroyed, guides kept."
}

# The flow's detailed route (detail_route.tcl of the flow scripts): the
# same arguments, and its antenna repair with a route after each round.
# A pin without access point ends the session: the router keeps its own
# copy of the layout between calls, so a second call here would start
# from the failed one's partial routes. The pin goes to eco_access_pins.txt
# for the next try, which the ECO's rule starts in a new session.
set route_args [srl_route_args $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(RESULTS_DIR)/eco_maze.log]
set stopped [srl_detailed_route_or_pins $route_args $access_file [expr {$route_mode eq "incremental"}]]
if {[llength $stopped] > 0} {
  lassign $stopped message pins
  utl::error FLW 998 "ECO route: $route_mode detailed route stopped with $message (pins without access point: [join $pins {, }])"
}

# An incremental route that ends far above the whole reroute's count (32
# on run clean3) is taken as failed, so that the rule routes the whole
# block instead.
set violations [drt::detailed_route_num_drvs]
utl::info FLW 979 "ECO route: $route_mode detailed route ended with $violations violations."
set limit $::env(ECO_ROUTE_VIOLATION_LIMIT)
if {$route_mode eq "incremental" && $violations > $limit} {
  utl::error FLW 978 "ECO route: incremental route left $violations violations, over $limit"
}

set skip_antennas [expr {[info exists ::env(SKIP_ANTENNA_REPAIR_POST_DRT)] && $::env(SKIP_ANTENNA_REPAIR_POST_DRT)}]
if {!$skip_antennas && [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]
    && $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ne ""} {
  set rounds 0
  while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
    detailed_route {*}$route_args
    incr rounds
  }
  utl::info FLW 989 "ECO: $rounds antenna repair rounds after the detailed route."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

# The routed database before fill, and the constraints as this session
# holds them: the route fix (eco_route_fix.tcl) routes the nets of any
# violation left again, then fills; its result takes this SDC.
write_db $::env(RESULTS_DIR)/eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_routed.sdc
