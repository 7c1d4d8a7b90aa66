# =============================================================================
# eco_nets.tcl : nets whose wires stand over the ECO's new cells
# =============================================================================

# Returns the boxes of the given cells, each grown by margin (dbu), as a
# dictionary of bins of size bin (dbu) to box lists for quick lookup.
proc srl_box_bins {insts margin bin} {
  set bins [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $bins
}

# Returns the routed signal nets, other than those in skip (a dictionary
# of names), that have a wire or via on M1 or M2 inside one of the boxes.
# These wires stand over the pins of the cells that the boxes cover.
proc srl_blocking_nets {block bins bin skip} {
  set nets {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} continue
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level < 1 || $level > 2} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set i [expr {$x0 / $bin}]} {!$hit && $i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {!$hit && $j <= $y1 / $bin} {incr j} {
            if {![dict exists $bins $i,$j]} continue
            foreach box [dict get $bins $i,$j] {
              lassign $box bx0 by0 bx1 by1
              if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return $nets
}
