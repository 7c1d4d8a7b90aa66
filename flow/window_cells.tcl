# =============================================================================
# window_cells.tcl : cells of each store window side by connectivity
# =============================================================================

# Synthesis keeps the names of registers only. A side's logic is found from
# its registers: a cell joins a side when every net into it comes from that
# side or is a broadcast, or when every load of its output is on that side.
# Broadcasts (the search address and the retire data, whose nets reach many
# slots) carry no side of their own.
proc srl_window_side_cells {block broadcast_pins rounds} {
  set side_of [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_window\.gen_side\\?\[(\d+)\\?\]\.} [$inst getName] -> side]} {
      dict set side_of $inst $side
    }
  }

  # Combinational cells with numbered names, and the side of each net's driver
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $side_of $inst]} continue
    if {![string match _* [$inst getName]]} continue
    lappend candidates $inst
  }

  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    foreach inst $candidates {
      if {[dict exists $side_of $inst]} continue
      set forward ""
      set forward_ok 1
      set backward ""
      set backward_ok 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
          if {[llength [$net getITerms]] > $broadcast_pins} continue
          set driver_side ""
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
              if {[dict exists $side_of $driver]} { set driver_side [dict get $side_of $driver] }
            }
          }
          if {[llength [$net getBTerms]] || $driver_side eq ""} {
            set forward_ok 0
          } elseif {$forward eq ""} {
            set forward $driver_side
          } elseif {$forward ne $driver_side} {
            set forward_ok 0
          }
        } elseif {[$iterm isOutputSignal]} {
          if {[llength [$net getBTerms]]} { set backward_ok 0 }
          foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set load [$other getInst]
            if {![dict exists $side_of $load]} {
              set backward_ok 0
            } elseif {$backward eq ""} {
              set backward [dict get $side_of $load]
            } elseif {$backward ne [dict get $side_of $load]} {
              set backward_ok 0
            }
          }
        }
      }
      if {$forward_ok && $forward ne ""} {
        dict set side_of $inst $forward
        incr added
      } elseif {$backward_ok && $backward ne ""} {
        dict set side_of $inst $backward
        incr added
      }
    }
    if {$added == 0} break
  }
  return $side_of
}
