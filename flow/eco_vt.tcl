# =============================================================================
# eco_vt.tcl : setup repair of a routed layout by threshold voltage alone
# =============================================================================
#
# A cell and its LVT and SLVT twins share one footprint and one set of pin
# shapes in the kit, so a swap changes no wire: the routed layout, its
# parasitics and its violation count stay as they are. The repair's own
# vt_swap move alone stopped the session with a segmentation fault on
# att12's final database (repair_timing -sequence vt_swap), so the swaps are
# made here.
#
# srl_vt_swap_setup margin hold_margin slvt_limit rounds: in each round,
# the worst path to every endpoint with less than margin ps of setup slack
# is walked, and each combinational cell on it moves one step faster (RVT to
# LVT, LVT to SLVT) unless its output has less than hold_margin ps of hold
# slack, or SLVT cells would pass slvt_limit percent of the standard cells.
# Registers, clock gates and the clock network keep their cells. A round
# that leaves the worst setup slack no better, or the worst hold slack
# worse than before it, is undone and ends the repair. Returns the number of
# swaps kept.

proc srl_vt_step {name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} { return ${base}_ASAP7_75t_SL }
  return ""
}

proc srl_vt_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name]} continue
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  return [list $cells $slvt]
}

proc srl_vt_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { return 0 }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TIE)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc srl_vt_hold_ok {inst hold_margin} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 0} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack * 1000.0 < $hold_margin} { return 0 }
  }
  return 1
}

# The routed parasitics again after the swaps of a round, when the caller
# defines read_parasitics (eco.tcl)
proc srl_vt_parasitics {} {
  if {[llength [info procs ::read_parasitics]]} {
    ::read_parasitics
  }
}

proc srl_vt_swap_setup {margin hold_margin slvt_limit rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [srl_vt_counts] cells slvt
  set kept 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    set ends [find_timing_paths -path_delay max -slack_max [expr {$margin / 1000.0}] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    # The paths' cells first: a swap updates the timing, after which the
    # path objects found before it are no longer valid (the session stopped
    # with a segmentation fault reading one).
    set candidates {}
    set seen [dict create]
    foreach end $ends {
      foreach point [get_property $end points] {
        set name [get_full_name [[get_property $point pin] instance]]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend candidates $name
      }
    }
    set swaps {}
    foreach name $candidates {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![srl_vt_swappable $inst]} continue
      set old [[$inst getMaster] getName]
      set new [srl_vt_step $old]
      if {$new eq "" || [$db findMaster $new] eq "NULL"} continue
      if {[string match *_ASAP7_75t_SL $new] && 100.0 * ($slvt + 1) / $cells > $slvt_limit} continue
      if {![srl_vt_hold_ok $inst $hold_margin]} continue
      replace_cell $name $new
      lappend swaps [list $name $old]
      if {[string match *_ASAP7_75t_SL $new]} { incr slvt }
    }
    srl_vt_parasitics
    set setup_after [sta::worst_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    utl::info FLW 918 [format "VT swap round %d: %d endpoints under %.0f ps, %d cells swapped; setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $round [llength $ends] $margin [llength $swaps] [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
      [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
    if {[llength $swaps] == 0} break
    if {$setup_after <= $setup_before || $hold_after < $hold_before - 1e-13} {
      foreach swap $swaps {
        lassign $swap name old
        if {[string match *_ASAP7_75t_SL [[[$block findInst $name] getMaster] getName]]} { incr slvt -1 }
        replace_cell $name $old
      }
      srl_vt_parasitics
      utl::info FLW 919 "VT swap round $round undone: setup no better or hold worse."
      break
    }
    incr kept [llength $swaps]
  }
  lassign [srl_vt_counts] cells slvt
  utl::info FLW 920 [format "VT swap: %d swaps kept, SLVT %d of %d cells (%.1f%%)." $kept $slvt $cells [expr {100.0 * $slvt / $cells}]]
  return $kept
}
