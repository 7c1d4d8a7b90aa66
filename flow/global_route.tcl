# =============================================================================
# global_route.tcl : layer capacities and clock rules before global routing
# =============================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# The first route gives M4 and M6 the new routes' adjustment too
# (global_route_repair.tcl). With fastroute.tcl's 0.15 the window split RTL's
# first route kept 4 to 9 overflows of one track above the index RAMs after
# two rounds of 30 iterations (run split35), as grid4's new route had done
# before the new routes got 0.10.
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $::env(SRL_GRT_REROUTE_ADJUSTMENT)
}
puts "srl routing: first route with M4 and M6 adjusted to $::env(SRL_GRT_REROUTE_ADJUSTMENT)"

# Wire values for the estimates on the global routes (config.mk)
source [file join [file dirname [info script]] estimate_rc.tcl]

# Clock rules
# Global routing dropped the clock nets' double-spacing rule one net a
# round of 30 iterations to clear its last few overflows, and stopped after
# three rounds with 11 left (route2). With all rules cleared here, one round
# ended with no overflow (route5).
source [file join [file dirname [info script]] clock_rules.tcl]
puts "srl routing: non-default rule cleared on [srl_clear_clock_rules] clock nets"

# Leaf clock nets at twice the width on M2 and M3. The router keeps the
# clock layers (M4 up) for the nets above the leaves only, and pad1's leaf
# nets ran mostly on M2 and M3 (clknet_leaf_200: 80.0 um of M3, 28.1 um of
# M2, 2.6 um of M4), where the tree had been built on M5's resistance, and
# 115 clock pins missed the 60 ps slew limit at TT (runs/grt1.rst).
proc srl_is_clock_sink {iterm} {
  if {[$iterm getIoType] ne "INPUT"} { return 0 }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}] }
  return [expr {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
#
# SRL_CLOCK_LEAF_RULE = 0 leaves the leaf nets at the default width. At 52 %
# the rule's wider routes did not fit: the first route and every incremental
# route of the repair gave up the rule net by net after 30 to 50 iterations
# (GRT-0273, run att4), and detailed routing clears it anyway
# (detail_route.tcl).
if {$::env(SRL_CLOCK_LEAF_RULE)} {
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set widths {}
foreach name {M2 M3} {
  lappend widths $name [expr {2.0 * [[$tech findLayer $name] getWidth] / $units}]
}
create_ndr -name srl_clock_leaf -width $widths
set leaf_rule [[ord::get_db_block] findNonDefaultRule srl_clock_leaf]
set leaves 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[srl_is_clock_sink $iterm]} {
      $net setNonDefaultRule $leaf_rule
      incr leaves
      break
    }
  }
}
puts "srl routing: leaf rule ($widths um) on $leaves clock nets"
} else {
  puts "srl routing: no leaf rule (SRL_CLOCK_LEAF_RULE = 0)"
}

# Incremental routes end with the congestion they have left. The flow routes
# the nets that power recovery changed with an incremental route that does
# not take GLOBAL_ROUTE_ARGS, and at 52 % the first route ends with a few
# overflows (config.mk): that incremental route then stopped run att9 with
# GRT-0116 after its first route had ended with 14.
rename global_route srl_flow_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list srl_flow_global_route {*}$args]
}

# The repair on the global routes keeps its own hold margin (config.mk)
set ::env(HOLD_SLACK_MARGIN) $::env(SRL_GRT_HOLD_MARGIN)
puts "srl routing: hold margin $::env(HOLD_SLACK_MARGIN) ps for the repair on the global routes"
