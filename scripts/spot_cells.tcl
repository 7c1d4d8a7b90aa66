# =============================================================================
# spot_cells.tcl : cell area by unit within rectangles of a placed database
# =============================================================================
#
# openroad -exit -no_init spot_cells.tcl, with SPOT_DB the database and
# SPOTS a list of {label x0 x1 y0 y1} in um. For each rectangle: the cells
# whose centres lie in it (macros and taps left out), their area against
# the rectangle's, and the area of the largest units. A unit is a name up
# to its first module instance (u_*) or generate block; numbered cells of
# the flat netlist count as srl; tree, hold and repair buffers and port
# buffers count apart. A missing database or an empty or malformed SPOTS
# is an error.

foreach name {SPOT_DB SPOTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spot_cells: $name is not set"
    exit 1
  }
}
if {![file readable $::env(SPOT_DB)]} {
  puts "spot_cells: $::env(SPOT_DB) cannot be read"
  exit 1
}
foreach spot $::env(SPOTS) {
  if {[llength $spot] != 5 || ![string is double -strict [lindex $spot 1]]} {
    puts "spot_cells: malformed spot {$spot}"
    exit 1
  }
}

read_db $::env(SPOT_DB)
set block [ord::get_db_block]

proc unit {name} {
  if {[regexp {^(clkbuf|clknet|hold|delaybuf|rebuffer|split|wire|max_)} $name]} {
    return "(tree, hold and repair cells)"
  }
  if {[regexp {^(input|output)[0-9]+} $name]} { return "(port buffers)" }
  set name [string map {"\\" ""} $name]
  if {[regexp {^((gen_[a-z_]+\[[0-9]+\]\.)?u_[a-z_]+|gen_[a-z_]+\[[0-9]+\](\.gen_side\[[0-9]+\])?)} $name unit]} {
    return $unit
  }
  return srl
}

foreach spot $::env(SPOTS) {
  lassign $spot label x0 x1 y0 y1
  set area [dict create]
  set cells 0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [unit [$inst getName]]
    if {![dict exists $area $name]} { dict set area $name 0.0 }
    dict set area $name [expr {[dict get $area $name] + $cell_area}]
    incr cells
    set total [expr {$total + $cell_area}]
  }
  set rect [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "%s: x %g to %g, y %g to %g um: %d cells, %.0f um2 of %.0f um2 (%.0f %%)" \
    $label $x0 $x1 $y0 $y1 $cells $total $rect [expr {100.0 * $total / $rect}]]
  set list {}
  dict for {name value} $area { lappend list [list $name $value] }
  foreach entry [lrange [lsort -real -decreasing -index 1 $list] 0 6] {
    puts [format "  %-40s %7.1f" {*}$entry]
  }
}
