# =============================================================================
# clock_report.tcl : insertion delay and skew at the port registers
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow routed_session.tcl]

set corner [lindex $::env(CORNERS) 0]

# The selftest's bad input (REPORT_MUTATION=no_aclk): the cells on aclk's
# port net pass no timing, so its registers have no arrival, which must
# fail on aclk. (delete_clock crashed OpenSTA here.)
if {[info exists ::env(REPORT_MUTATION)] && $::env(REPORT_MUTATION) eq "no_aclk"} {
  set port_net [[[ord::get_db_block] findBTerm aclk] getNet]
  foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    set_disable_timing [get_cells -of_objects $pin]
  }
}

# Mean of the early and late arrival of the rising edge at a clock pin
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  # An unclocked pin reads INF and -INF, which Tcl takes for doubles
  foreach value [list $early $late] {
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin {cell} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}

proc clock_of {cell} {
  set clocks [get_property [clock_pin $cell] clocks]
  return [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : ""}]
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Registers that capture an input port or drive an output port, scan
# ports aside, found through buffers and logic.
set port_registers [dict create]
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk aclk} || [string match scan_* $name]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [get_ports * -filter "direction == output"] {
  if {[string match scan_* [get_full_name $port]]} continue
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
}

# -----------------------------------------------------------------------------
# Latencies by clock
# -----------------------------------------------------------------------------

set all   [dict create]
set ports [dict create]
foreach cell [get_cells * -filter "ref_name =~ SDF*"] {
  set clock [clock_of $cell]
  set value [latency [clock_pin $cell]]
  if {$clock eq "" || $value eq ""} continue
  dict lappend all $clock $value
  if {[dict exists $port_registers [get_full_name $cell]]} {
    dict lappend ports $clock [list $value [get_full_name $cell]]
  }
}

set rams {}
foreach cell [get_cells * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name =~ *clk"] {
    set value [latency $pin]
    if {$value ne ""} {
      lappend rams $value
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts ""
puts "Clock insertion delay (ps), mean of early and late arrival, $corner corner"
puts ""
puts [format "%-5s  %9s  %9s  %9s  %9s  %9s  %9s  %9s" clock registers mean "port regs" "port min" "port max" "port skew" "off mean"]

set missing 0
foreach clock {clk aclk} {
  if {![dict exists $all $clock] || ![dict exists $ports $clock]} {
    puts "FAIL $clock: no propagated arrival at its registers"
    incr missing
    continue
  }
  set everyone [mean [dict get $all $clock]]
  set values   [lmap entry [dict get $ports $clock] {lindex $entry 0}]
  set low      [tcl::mathfunc::min {*}$values]
  set high     [tcl::mathfunc::max {*}$values]
  set offset   [expr {max($high - $everyone, $everyone - $low)}]
  puts [format "%-5s  %9d  %9.1f  %9d  %9.1f  %9.1f  %9.1f  %9.1f" $clock [llength [dict get $all $clock]] \
    $everyone [llength $values] $low $high [expr {$high - $low}] $offset]

  set sorted [lsort -real -index 0 [dict get $ports $clock]]
  puts [format "       earliest %s, latest %s" [lindex $sorted 0 1] [lindex $sorted end 1]]
}

if {[llength $rams]} {
  puts [format "RAM clock pins: %d, insertion %.1f to %.1f ps" [llength $rams] \
    [tcl::mathfunc::min {*}$rams] [tcl::mathfunc::max {*}$rams]]
}

if {$missing} {
  exit 1
}
