# =============================================================================
# views_abstract.tcl : LEF abstract of srl and the pin order of each edge
# =============================================================================

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/srl.lef

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------

# North and south pins run from west to east, west and east pins from
# south to north. Positions are pin centres in um from the die's origin.
set edges [dict create north {} east {} south {} west {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] >= [$die yMax]} {
        dict lappend edges north [list $x [$bterm getName] $layer $x]
      } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend edges south [list $x [$bterm getName] $layer $x]
      } elseif {[$box xMin] <= [$die xMin]} {
        dict lappend edges west [list $y [$bterm getName] $layer $y]
      } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend edges east [list $y [$bterm getName] $layer $y]
      } else {
        utl::error FLW 990 "pin [$bterm getName] is on no edge"
      }
    }
  }
}

set file [open $::env(VIEWS_DIR)/srl_pin_order.txt w]
puts $file [format "%-6s %5s  %-24s %-5s %10s" edge order pin layer position_um]
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -integer -index 0 [dict get $edges $edge]] {
    lassign $pin key name layer position
    puts $file [format "%-6s %5d  %-24s %-5s %10.3f" $edge [incr order] $name $layer [ord::dbu_to_microns $position]]
  }
}
close $file
puts "srl views: [dict size $edges] edges, pins [join [lmap edge {north east south west} {expr {"$edge [llength [dict get $edges $edge]]"}}] {, }]"
