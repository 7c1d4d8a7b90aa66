# =============================================================================
# place_spots.tcl : keep-out cells that thin global placement in given spots
# =============================================================================
#
# srl_place_spots_add runs before global placement (global_place.tcl) and
# srl_place_spots_remove right after it (scan_stitch.tcl). SRL_PLACE_SPOTS (config.mk) is a
# list of {x0 y0 x1 y1 coverage} in um. In each rectangle every row gets
# fixed decap cells of SRL_PLACE_SPOT_CELL, spaced so that they cover that
# fraction of the row, offset by half a pitch from row to row. Global
# placement counts them as fixed area, so the bins of the spot take fewer
# movable cells, at the same target density. They carry no net, and are
# removed again as soon as global placement ends; legalization then moves
# cells into the gaps only as far as its rows need. A malformed entry, a
# missing cell or keep-out cells already in the database are an error.

set ::srl_place_spot_prefix srl_spot_keepout_

proc srl_place_spots_add {} {
  set spots [expr {[info exists ::env(SRL_PLACE_SPOTS)] ? $::env(SRL_PLACE_SPOTS) : ""}]
  if {[llength $spots] == 0} {
    return 0
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "$::srl_place_spot_prefix*" [$inst getName]]} {
      utl::error FLW 910 "place spots: keep-out cell [$inst getName] is already in the database"
    }
  }
  set master [[ord::get_db] findMaster $::env(SRL_PLACE_SPOT_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 906 "place spots: no cell $::env(SRL_PLACE_SPOT_CELL)"
  }
  set width [$master getWidth]
  set added 0
  set index 0
  foreach spot $spots {
    if {[llength $spot] != 5} {
      utl::error FLW 907 "SRL_PLACE_SPOTS entry {$spot} is not {x0 y0 x1 y1 coverage}"
    }
    foreach value $spot {
      if {![string is double -strict $value]} {
        utl::error FLW 907 "SRL_PLACE_SPOTS entry {$spot} is not {x0 y0 x1 y1 coverage}"
      }
    }
    lassign $spot x0 y0 x1 y1 coverage
    if {$x1 <= $x0 || $y1 <= $y0 || $coverage <= 0 || $coverage >= 1} {
      utl::error FLW 907 "SRL_PLACE_SPOTS entry {$spot} has no area or a coverage outside 0 to 1"
    }
    set bx0 [ord::microns_to_dbu $x0]
    set bx1 [ord::microns_to_dbu $x1]
    set by0 [ord::microns_to_dbu $y0]
    set by1 [ord::microns_to_dbu $y1]
    set spot_added 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $by0 || [$box yMax] > $by1} continue
      if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1} continue
      set site [[$row getSite] getWidth]
      # A pitch in whole sites, so that every cell stands on a site
      set pitch [expr {int(ceil($width / $coverage / double($site))) * $site}]
      set left [expr {max($bx0, [$box xMin])}]
      set left [expr {[$box xMin] + int(ceil(($left - [$box xMin]) / double($site))) * $site}]
      if {$index % 2} {
        set left [expr {$left + int($pitch / 2 / $site) * $site}]
      }
      incr index
      for {set x $left} {$x + $width <= min($bx1, [$box xMax])} {incr x $pitch} {
        set inst [odb::dbInst_create $block $master "$::srl_place_spot_prefix$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr added
        incr spot_added
      }
    }
    utl::info FLW 908 [format "place spots: %d keep-out cells in x %s to %s, y %s to %s um, %.0f%% of each row" \
      $spot_added $x0 $x1 $y0 $y1 [expr {100.0 * $coverage}]]
  }
  return $added
}

proc srl_place_spots_remove {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$::srl_place_spot_prefix*" [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  utl::info FLW 909 "place spots: $removed keep-out cells removed after global placement."
  return $removed
}
