# =============================================================================
# clock_gate_split.tcl : clock gates copied for their far registers
# =============================================================================
#
# Sourced by clock_trunk.tcl ahead of the tree builder. Flat synthesis gives
# each enable one clock gate, however far apart its registers lie: on run
# att4 the load pipeline's gates each drove 71 to 173 registers with an
# average sink wire of 140 to 228 um, their subtrees were four levels deep,
# and the tree builder delayed the whole ungated tree by five buffers
# (about 120 ps at SS) to meet them, so that clk arrived at 520 ps.
#
# A gate whose registers span more than SRL_CLOCK_GATE_SPAN um in x is
# copied: its registers are taken in order of x, a new group starts where
# the next register lies more than the span beyond the group's first, and
# each group after the first gets a copy of the gate on the same clock,
# enable and test enable nets, placed at the group's centre. Each copy
# computes the same gated clock, so the logic is unchanged. With the span
# at 0 nothing is copied.

proc srl_split_clock_gates {span_um} {
  set block [ord::get_db_block]
  if {$span_um <= 0} {
    utl::info FLW 960 "Clock gates not split (SRL_CLOCK_GATE_SPAN = 0)."
    return 0
  }
  set span [ord::microns_to_dbu $span_um]

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set copies 0
  set split_gates 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue

    # Register clock pins by x
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {![string match SDF* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 2} continue
    set sinks [lsort -integer -index 0 $sinks]

    set groups {}
    set group {}
    set start [lindex $sinks 0 0]
    foreach sink $sinks {
      if {[lindex $sink 0] - $start > $span && [llength $group]} {
        lappend groups $group
        set group {}
        set start [lindex $sink 0]
      }
      lappend group $sink
    }
    lappend groups $group
    if {[llength $groups] < 2} continue
    incr split_gates

    # The original keeps the group nearest to it
    lassign [$gate getLocation] gate_x gate_y
    set keep 0
    set best 1e15
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set sum 0
      foreach sink [lindex $groups $i] { incr sum [lindex $sink 0] }
      set distance [expr {abs($sum / [llength [lindex $groups $i]] - $gate_x)}]
      if {$distance < $best} {
        set best $distance
        set keep $i
      }
    }

    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $keep} continue
      set members [lindex $groups $i]
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$i"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gclk getName]_split$i"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $members {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  utl::info FLW 963 "Clock gates split: $split_gates of [llength $gates] gates copied $copies times (span $span_um um)."
  return $copies
}
