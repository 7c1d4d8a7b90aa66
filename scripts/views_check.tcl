# =============================================================================
# views_check.tcl : Liberty view of srl against its routed timing
# =============================================================================

# Largest difference between an arc of the view and the routed block, in
# ps: 2 % of the clk period (integration notes, section 6.3)
set tolerance 22.2

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner [lindex $::env(CORNERS) 0]
if {![info exists ::env(VIEWS_LIB)] || ![file readable $::env(VIEWS_LIB)]} {
  fail "inputs: the $corner view (VIEWS_LIB) is not set or cannot be read"
}

# -----------------------------------------------------------------------------
# Arcs of the view
# -----------------------------------------------------------------------------

# {pin clock type} -> {rise VALUE fall VALUE}, where type is setup, hold or
# output, and an output's value is its table {index values}. The view is
# read as OpenSTA writes it, one statement a line.
set file [open $::env(VIEWS_LIB)]
set lines [split [read $file] "\n"]
close $file

set arcs         [dict create]
set capacitances [dict create]
set time_unit    ""
set pin          ""
set related      ""
set type         ""
set table        ""
set index        ""
foreach line $lines {
  if {[regexp {^\s*time_unit\s*:\s*"([^"]+)"} $line -> time_unit]} continue
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
    continue
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    continue
  }
  if {$pin eq ""} continue
  if {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value] && $related eq "" && $type eq ""} {
    dict set capacitances $pin $value
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> liberty_type]} {
    switch -- $liberty_type {
      setup_rising        { set type setup }
      hold_rising         { set type hold }
      rising_edge         { set type output }
      min_clock_tree_path -
      max_clock_tree_path { set type "" }
      default             { fail "view: pin $pin has a $liberty_type arc, which this check does not compare" }
    }
  }
  if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set index ""
    continue
  }
  if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> list]} {
    set index [regexp -all -inline {[-0-9.eE+]+} $list]
    continue
  }
  if {[regexp {^\s*values\("([^"]*)"\)} $line -> list] && $type ne "" && $related ne ""} {
    set values [regexp -all -inline {[-0-9.eE+]+} $list]
    switch -- $table {
      rise_constraint -
      fall_constraint {
        if {[llength $values] != 1} {
          fail "view: the $type constraint of $pin is not a single value"
        }
        dict set arcs [list $pin $related $type] [string range $table 0 3] [lindex $values 0]
      }
      cell_rise -
      cell_fall {
        if {[llength $index] != [llength $values] || [llength $values] < 2} {
          fail "view: the clock-to-output table of $pin has [llength $index] loads and [llength $values] values"
        }
        dict set arcs [list $pin $related output] [string range $table 5 end] [list $index $values]
      }
    }
  }
}

if {$time_unit ne "1ps"} {
  fail "view: time unit '$time_unit', not 1ps"
}
if {![dict size $arcs]} {
  fail "view: $::env(VIEWS_LIB) holds no setup, hold or clock-to-output arc"
}

# Linear in the load between the table's points, and beyond them along
# the last two
proc table_value {table load} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# -----------------------------------------------------------------------------
# Routed block
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow routed_session.tcl]

# write_timing_model sets the derates aside, so the block is timed
# without them here. Drivers and loads stay as the sign-off SDC sets them.
unset_timing_derate

# Time in ps from the timer's seconds
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The SDC drives every input through a cell, and the timer counts the
# cell's delay into the wire from the port. The view has ideal edges at
# its pins, so times here count from the first pin that each port drives.
proc first_load {name} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] != 1 || [lindex $loads 0] eq ""} {
    fail "block: $name drives [llength $loads] pins, not one"
  }
  return [lindex $loads 0]
}

set clock_ports [dict create]
set clock_delay [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set load [first_load [get_full_name $source]]
    dict set clock_ports [get_full_name $source] 1
    dict set clock_delay [get_name $clock] min [get_property $load arrival_min_rise]
    dict set clock_delay [get_name $clock] max [get_property $load arrival_max_rise]
  }
}

# Input ports: the setup and hold that the view's arcs stand for, the
# worst over every register that the port reaches, as write_timing_model
# takes them
set measured [dict create]
set unclocked {}
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  set found 0
  foreach edge {rise fall} {
    foreach {type delay side} {setup max min hold min max} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_check]} continue
        if {[[$path_end target_clk_edge] transition] ne "^"} {
          fail "block: $name is captured on a falling edge, which this check does not compare"
        }
        set clock [get_name [$path_end target_clk]]
        set points [get_property $path_end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
        set latency [expr {[ps [$path_end target_clk_delay]] - [dict get $clock_delay $clock $side]}]
        set check [ps [$path_end margin]]
        set value [expr {$type eq "setup" ? $data - $latency + $check : $latency - $data + $check}]
        set key [list $name $clock $type]
        if {![dict exists $measured $key $edge] || $value > [dict get $measured $key $edge]} {
          dict set measured $key $edge $value
        }
        set found 1
      }
    }
  }
  if {!$found} {
    lappend unclocked $name
  }
}

# Output ports: the latest and earliest arrival after the launching clock
# edge at the first pin of the clock port, with the SDC's load on the port.
# The points of a path count from the launching edge of the clock's
# waveform, 0 for both clocks, where the path's data arrival would add
# the cycle that a crossing from clk to aclk starts in.
set earliest [dict create]
set loads    [dict create]
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  if {[catch {sta::port_ext_pin_cap $port max} load]} {
    fail "block: the load on $name cannot be read ($load)"
  }
  dict set loads $name [expr {$load < 1e-6 ? $load * 1e15 : $load}]
  set found 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
      foreach {delay side} {max max min min} {
        set path_end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                                -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} continue
        set arrival [get_property [lindex [get_property $path_end points] end] arrival]
        set value [expr {$arrival - [dict get $clock_delay $clock_name $side]}]
        set key [list $name $clock_name output]
        if {$delay eq "max"} {
          dict set measured $key $edge $value
        } else {
          dict set earliest $key $edge $value
        }
        set found 1
      }
    }
  }
  if {!$found} {
    lappend unclocked $name
  }
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

set keys [lsort -unique [concat [dict keys $arcs] [dict keys $measured]]]
set worst   [dict create setup {0 ""} hold {0 ""} output {0 ""}]
set extreme [dict create]
set counts  [dict create setup 0 hold 0 output 0]
set misses  0
set unmatched 0
foreach key $keys {
  lassign $key pin clock type
  foreach edge {rise fall} {
    set label "$pin $clock $type $edge"
    if {![dict exists $arcs $key $edge]} {
      if {[dict exists $measured $key $edge]} {
        puts "FAIL arc: $label: the block has a path, the view no arc"
        incr misses
        incr unmatched
      }
      continue
    }
    if {![dict exists $measured $key $edge]} {
      puts "FAIL arc: $label: the view has an arc, the block no path"
      incr misses
      incr unmatched
      continue
    }
    set view [dict get $arcs $key $edge]
    if {$type eq "output"} {
      if {![dict exists $capacitances $pin]} {
        fail "view: $pin has no capacitance"
      }
      set view [table_value $view [expr {[dict get $capacitances $pin] + [dict get $loads $pin]}]]
    }
    set block [dict get $measured $key $edge]
    set difference [expr {$view - $block}]
    dict incr counts $type
    if {abs($difference) > abs([lindex [dict get $worst $type] 0])} {
      dict set worst $type [list $difference $label $view $block]
    }
    if {![dict exists $extreme $type] || $block > [lindex [dict get $extreme $type] 0]} {
      dict set extreme $type [list $block $label]
    }
    if {abs($difference) > $tolerance} {
      puts [format "FAIL arc: %s: view %.1f ps, block %.1f ps, %+.1f ps" $label $view $block $difference]
      incr misses
    }
  }
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set names {setup setup hold hold output clock-to-output}
dict for {type name} $names {
  if {![dict get $counts $type]} {
    fail "view: no $name arc was compared"
  }
  lassign [dict get $worst $type] difference label view block
  lassign [dict get $extreme $type] largest largest_label
  puts [format "NOTE %s %s: %d arcs, largest difference %+.1f ps (%s: view %.1f, block %.1f), largest %.1f ps (%s)" \
          $corner $name [dict get $counts $type] $difference $label $view $block $largest $largest_label]
}
set first  ""
set spread ""
dict for {key edges} $earliest {
  dict for {edge value} $edges {
    set label "[lindex $key 0] $edge"
    if {$first eq "" || $value < [lindex $first 0]} {
      set first [list $value $label]
    }
    set latest [dict get $measured $key $edge]
    if {$spread eq "" || $latest - $value > [lindex $spread 0]} {
      set spread [list [expr {$latest - $value}] $label]
    }
  }
}
puts [format "NOTE %s earliest clock-to-output %.1f ps (%s), widest spread from earliest to latest %.1f ps (%s); the view holds the latest only" \
        $corner {*}$first {*}$spread]
puts "NOTE $corner clock port delays of the SDC's drivers, left out: [join [lmap {clock delays} $clock_delay {format "%s %.1f to %.1f ps" $clock [dict get $delays min] [dict get $delays max]}] {, }]"
if {[llength $unclocked]} {
  puts "NOTE $corner ports without a timed path, and without an arc: [llength $unclocked] ([lrange $unclocked 0 5])"
}

set compared [tcl::mathop::+ {*}[dict values $counts]]
if {$misses} {
  puts [format "FAIL views_check %s: %d of %d arcs differ from the routed block by more than %.1f ps" $corner $misses [expr {$compared + $unmatched}] $tolerance]
  exit 1
}
puts [format "PASS views_check %s: %d arcs within %.1f ps of the routed block" $corner $compared $tolerance]
