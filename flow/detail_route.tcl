# =============================================================================
# detail_route.tcl : clock rules off before detailed routing
# =============================================================================
#
# Sourced before detailed routing (PRE_DETAIL_ROUTE_TCL). The clock leaf
# rule (global_route.tcl) reserves twice the width for the leaf nets on the
# global routes, where the repair on global routes times them. In detailed
# routing it doubled the work: on run grid5r2's global routes, iteration 0
# stood at 55,669 violations after 28 min 36 s with the rule, and at
# 25,329 after 14 min 19 s without it, 60 % in on 14 threads (pad1, without
# any leaf rule: 24,443 after 14 min). With the rule, iteration 0 ended at
# 107,738 violations after 78 min (runs/grt1.rst, section 15). The leaf
# nets are therefore routed at the default width, within their wider
# guides.

source [file join [file dirname [info script]] clock_rules.tcl]
puts "srl routing: non-default rule cleared on [srl_clear_clock_rules] clock nets for detailed routing"
