# =============================================================================
# return_cells.tcl : cells of the bank return chains by connectivity
# =============================================================================

# Synthesis keeps the names of registers only. A cell belongs to a return
# chain when every net into it comes from a bank's result registers or from
# chain cells of the same side. It goes with the innermost bank among its
# inputs, since each side's chain runs from its outer bank to the spine.
proc srl_return_chain_cells {block rounds} {
  set bank_of [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.result_} [$inst getName] -> bank]} {
      dict set bank_of $inst $bank
    }
  }

  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    if {![string match _* [$inst getName]] && ![string match *u_return* [$inst getName]]} continue
    if {[$inst getGroup] ne "NULL"} continue
    lappend candidates $inst
  }

  set chain [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    foreach inst $candidates {
      if {[dict exists $chain $inst]} continue
      set banks {}
      set inputs_ok 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} { set inputs_ok 0; break }
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver ne "" && [dict exists $bank_of $driver]} {
          lappend banks [dict get $bank_of $driver]
        } elseif {$driver ne "" && [dict exists $chain $driver]} {
          lappend banks [dict get $chain $driver]
        } else {
          set inputs_ok 0
          break
        }
      }
      if {!$inputs_ok || [llength $banks] == 0} continue

      # Both sides at once is the final merge in the spine
      set west [expr {[lindex [lsort -integer $banks] end] < 4}]
      set east [expr {[lindex [lsort -integer $banks] 0] >= 4}]
      if {$west} {
        dict set chain $inst [lindex [lsort -integer $banks] end]
      } elseif {$east} {
        dict set chain $inst [lindex [lsort -integer $banks] 0]
      } else {
        continue
      }
      incr added
    }
    if {$added == 0} break
  }
  return $chain
}
