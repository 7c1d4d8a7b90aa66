# =============================================================================
# eco_spread.tcl : more room for the cells where the routed layout's
# detailed route left its violations
# =============================================================================
#
# On run att12 the flow's detailed route ended with 2,767 violations, about
# 2,300 of them in one spot of 15 by 30 um between a log bank's RAMs and
# index RAM 0 (x 105 to 125, y 25 to 55 um), where the pins per 25 um2
# stood at 440 to 540 against 350 to 450 elsewhere in the logic (end-of-line
# keep-out, shorts and spacing on M2 to M4). The ECO reads that route's
# violation report (ECO_SPREAD_DRC), counts the violations in bins of
# ECO_SPREAD_BIN um, and gives every movable standard cell in a bin with
# ECO_SPREAD_MIN violations or more ECO_SPREAD_PADDING sites of padding on
# each side. Those cells are then legalized with the
# new ones; the padding of the other cells stays the flow's.
#
# Without ECO_SPREAD_DRC set, no cell gets padding. A report that is named
# but can't be read, or has a violation without a box, stops the ECO.

# Returns a dict of the padded cells (odb instance -> 1).
proc srl_spread_cells {block} {
  set spread [dict create]
  if {![info exists ::env(ECO_SPREAD_DRC)] || $::env(ECO_SPREAD_DRC) eq ""} {
    utl::info FLW 970 "ECO spread: no violation report given; no cell padded."
    return $spread
  }
  set report $::env(ECO_SPREAD_DRC)
  if {![file readable $report]} {
    utl::error FLW 971 "ECO spread: violation report $report can't be read"
  }
  set bin_um $::env(ECO_SPREAD_BIN)
  set least $::env(ECO_SPREAD_MIN)
  set padding $::env(ECO_SPREAD_PADDING)
  set u [$block getDbUnitsPerMicron]
  set bin [expr {round($bin_um * $u)}]

  set counts [dict create]
  set violations 0
  set boxes 0
  set fh [open $report r]
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr violations
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      incr boxes
      set key "[expr {int(($x0 + $x1) / 2.0 / $bin_um)}],[expr {int(($y0 + $y1) / 2.0 / $bin_um)}]"
      dict incr counts $key
    }
  }
  close $fh
  if {$boxes != $violations} {
    utl::error FLW 972 "ECO spread: $violations violations but $boxes boxes in $report"
  }

  # Hot bins. With the bins next to them as well, 10,323 of att12's cells
  # would have moved.
  set hot [dict create]
  dict for {key n} $counts {
    if {$n >= $least} {
      dict set hot $key 1
    }
  }
  set hot_count [dict size $hot]

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
    if {[dict exists $hot $key]} {
      dpl::set_padding_inst $inst $padding $padding
      dict set spread $inst 1
    }
  }
  utl::info FLW 973 "ECO spread: $violations violations in $report, $hot_count bins of $bin_um um with $least or more;\
    [dict size $spread] cells in them padded by $padding sites."
  return $spread
}
