# =============================================================================
# pin_order.tcl : pin order of each edge from the LEF abstract
# =============================================================================

if {[llength $argv] != 3} {
  puts "usage: tclsh pin_order.tcl SRL_LEF ORDER_TXT ORDER_RST"
  exit 1
}
lassign $argv lef_path text_path rst_path

# The plan's side of each port group
set sides {
  north {ret* ld*}
  south {drn*}
  west  {ckpt* rwd* perr*}
  east  {s_axi_* clk aclk rst_n aresetn scan_*}
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {[catch {open $lef_path} file]} {
  fail "inputs: $lef_path cannot be read"
}
set lines [split [read $file] "\n"]
close $file

# -----------------------------------------------------------------------------
# Signal pins of the LEF
# -----------------------------------------------------------------------------

# Pin name, use, layer and rectangles of every PIN block of the macro
set width  ""
set height ""
set pins   [dict create]
set name   ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      if {$name eq ""} {
        lassign $words - width - height
      }
    }
    PIN {
      set name [lindex $words 1]
      dict set pins $name [dict create use SIGNAL layer "" boxes {}]
    }
    USE {
      if {$name ne ""} {
        dict set pins $name use [lindex $words 1]
      }
    }
    LAYER {
      if {$name ne ""} {
        dict set pins $name layer [lindex $words 1]
      }
    }
    RECT {
      if {$name ne ""} {
        set box [lrange $words 1 4]
        dict with pins $name {
          lappend boxes [list $layer {*}$box]
        }
      }
    }
    POLYGON {
      if {$name ne ""} {
        fail "inputs: pin $name has a polygon, which this script does not place on an edge"
      }
    }
    END {
      if {$name ne "" && [lindex $words 1] eq $name} {
        set name ""
      }
    }
    OBS {
      set name ""
    }
  }
}

if {![string is double -strict $width] || ![string is double -strict $height]} {
  fail "inputs: $lef_path has no SIZE"
}

# -----------------------------------------------------------------------------
# Edge of each pin
# -----------------------------------------------------------------------------

# North and south pins run from west to east, west and east pins from
# south to north. A position is the pin's centre in um from the die's origin.
set tolerance 0.0005
set edges [dict create north {} east {} south {} west {}]
set wrong {}
set count 0
dict for {name pin} $pins {
  if {[dict get $pin use] in {POWER GROUND}} continue
  if {![llength [dict get $pin boxes]]} {
    fail "inputs: pin $name has no rectangle"
  }
  incr count

  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $side
      }
    }
  }

  foreach box [dict get $pin boxes] {
    lassign $box layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    if {$y2 >= $height - $tolerance} {
      set edge north
      set position $x
    } elseif {$y1 <= $tolerance} {
      set edge south
      set position $x
    } elseif {$x1 <= $tolerance} {
      set edge west
      set position $y
    } elseif {$x2 >= $width - $tolerance} {
      set edge east
      set position $y
    } else {
      fail "pins: $name is on no edge"
    }
    dict lappend edges $edge [list $position $name $layer]
    if {$edge ne $wanted} {
      lappend wrong "$name on the $edge edge, planned $wanted"
    }
  }
}

if {!$count} {
  fail "inputs: $lef_path has no signal pins"
}
if {[llength $wrong]} {
  foreach item $wrong {
    puts "FAIL pins: $item"
  }
  fail "pins: [llength $wrong] of $count pins off their planned edge"
}

# -----------------------------------------------------------------------------
# Order as text
# -----------------------------------------------------------------------------

foreach edge {north east south west} {
  dict set edges $edge [lsort -real -index 0 [dict get $edges $edge]]
}

set file [open $text_path w]
puts $file [format "%-6s %5s  %-24s %-5s %10s" edge order pin layer position_um]
dict for {edge list} $edges {
  set order 0
  foreach pin $list {
    lassign $pin position name layer
    puts $file [format "%-6s %5d  %-24s %-5s %10.3f" $edge [incr order] $name $layer $position]
  }
}
close $file

# -----------------------------------------------------------------------------
# Order as tables of the integration notes
# -----------------------------------------------------------------------------

set directions {north "west to east" south "west to east" west "south to north" east "south to north"}
set rule "=====  ========================  =====  ============="

set file [open $rst_path w]
puts $file ""
puts $file "The pins of each edge are counted in the following table, with their layers"
puts $file "and the span of their centres along the edge."
puts $file ""
puts $file "=======  =====  ======  ======================"
puts $file "Edge     Pins   Layer   Span (um)"
puts $file "=======  =====  ======  ======================"
foreach edge {north south west east} {
  set list [dict get $edges $edge]
  set layers [lsort -unique [lmap pin $list {lindex $pin 2}]]
  set span [format "%.3f to %.3f" [lindex $list 0 0] [lindex $list end 0]]
  puts $file [format "%-7s  %-5d  %-6s  %s" [string totitle $edge] [llength $list] [join $layers ", "] $span]
}
puts $file "=======  =====  ======  ======================"

foreach edge {north south west east} {
  set list [dict get $edges $edge]
  puts $file ""
  puts $file "The [llength $list] pins of the $edge edge are listed from [dict get $directions $edge] in the"
  puts $file "following table."
  puts $file ""
  puts $file $rule
  puts $file [format "%-5s  %-24s  %-5s  %s" Order Pin Layer "Position (um)"]
  puts $file $rule
  set order 0
  foreach pin $list {
    lassign $pin position name layer
    puts $file [format "%5d  %-24s  %-5s  %13.3f" [incr order] "``$name``" $layer $position]
  }
  puts $file $rule
}
close $file

puts "pin order: [join [lmap edge {north east south west} {expr {"$edge [llength [dict get $edges $edge]]"}}] {, }] pins, each on its planned edge"
