# =============================================================================
# clock_trunk.tcl : clk trunk to the spine and RAM clock pins set aside
# =============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set halo   [ord::microns_to_dbu $::env(SRL_MACRO_HALO)]

# Clock wires are estimated on M5, where the trunk and upper levels run.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# RAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the RAMs on a macro tree of their own. They
# are taken off the clock here and hung on the register tree afterwards
# (clock_finish.tcl), one buffer level ahead of the register leaves.
set ::srl_ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::srl_ram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 971 "Set aside [llength $::srl_ram_clock_pins] RAM clock pins."

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The RTL's wrapper names the smallest gate. Each gate drives a subtree of
# up to 170 registers spread over the row, which it would reach with a
# slew of over 300 ps, so it is sized up here.
set gate_master [$db findMaster $::env(SRL_CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 973 "Clock gates to $::env(SRL_CLOCK_GATE_CELL): $gates."

# Gates whose registers lie far apart get copies near them
source [file join [file dirname [info script]] clock_gate_split.tcl]
srl_split_clock_gates $::env(SRL_CLOCK_GATE_SPAN)

# -----------------------------------------------------------------------------
# Spine tap
# -----------------------------------------------------------------------------

# The tap stands on the spine's centre line, just north of the index RAMs,
# at the height of the clk pin.
set clock_port  [$block findBTerm clk]
set port_box    [$clock_port getBBox]
set port_x      [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y      [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set spine_left   [[$block getCoreArea] xMin]
set spine_right  [[$block getCoreArea] xMax]
set index_top    [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {$master eq "fakeram7_128x64" && [regexp {gen_bank\\?\[3\\?\]} [$inst getName]]} {
    set spine_left [expr {max($spine_left, [$box xMax] + $halo)}]
  } elseif {$master eq "fakeram7_128x64" && [regexp {gen_bank\\?\[4\\?\]} [$inst getName]]} {
    set spine_right [expr {min($spine_right, [$box xMin] - $halo)}]
  } elseif {$master eq "fakeregfile_128x64"} {
    set index_top [expr {max($index_top, [$box yMax] + $halo)}]
  }
}

set tap_x  [expr {($spine_left + $spine_right) / 2}]
set tap_y  [expr {max($port_y, $index_top + [ord::microns_to_dbu 2.0])}]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# Buffers stand evenly from the pin to the tap, at most SRL_CLOCK_TRUNK_STEP
# apart. The last one drives every sink of clk.
set trunk_cell  $::env(SRL_CLOCK_TRUNK_CELL)
set step        [ord::microns_to_dbu $::env(SRL_CLOCK_TRUNK_STEP)]
set length      [expr {abs($port_x - $tap_x) + abs($port_y - $tap_y)}]
set stages      [expr {max(1, int(ceil(double($length) / $step)))}]

set net [$clock_port getNet]
$net setSigType CLOCK

for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$port_x + ($tap_x - $port_x) * $stage / $stages}]
  set y [expr {$port_y + ($tap_y - $port_y) * $stage / $stages}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $trunk_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_trunk_${stage}_ -net_name clk_trunk_${stage}_]
  set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  $net setSigType CLOCK
}

set ::srl_clock_spine_net [$net getName]
utl::info FLW 972 [format "clk trunk of %d %s from (%.1f, %.1f) to the spine tap at (%.1f, %.1f) um, net %s." \
  $stages $trunk_cell [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y] \
  [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y] $::srl_clock_spine_net]
