# =============================================================================
# macros.tcl : log and index RAM placement of srl
# =============================================================================

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set halo     $::env(SRL_MACRO_HALO)
set channel  $::env(SRL_BANK_CHANNEL)
set spacing  $::env(SRL_INDEX_CHANNEL)

set core_left    [ord::dbu_to_microns [$core xMin]]
set core_bottom  [ord::dbu_to_microns [$core yMin]]
set core_right   [ord::dbu_to_microns [$core xMax]]

# Sites run at 0.054 um in x, and the RAM pins meet the M4 tracks when a
# RAM stands on a multiple of 0.048 um in y.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# -----------------------------------------------------------------------------
# RAMs by name
# -----------------------------------------------------------------------------

set log_rams    [dict create]
set index_rams  [dict create]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]

  if {$master eq "fakeram7_128x64"} {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_(meta|data)\.} $name -> bank word]} {
      utl::error FLW 911 "log RAM $name is not named by its bank"
    }
    dict set log_rams $bank $word $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {u_index\.gen_ram\\?\[(\d+)\\?\]\.} $name -> number]} {
      utl::error FLW 912 "index RAM $name is not named by its number"
    }
    dict set index_rams $number $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 913 "unexpected macro $name ($master)"
  }
}

if {[dict size $log_rams] != 8 || [dict size $index_rams] != 4} {
  utl::error FLW 914 "found [dict size $log_rams] log banks and [dict size $index_rams] index RAMs, expected 8 and 4"
}

proc place_ram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "srl macro: %-48s %-3s %9.3f %8.3f" [$inst getName] $orientation $x $y]
}

# -----------------------------------------------------------------------------
# Log banks
# -----------------------------------------------------------------------------

# Each bank is a column, data on the south edge and meta above it. Banks
# pair up with their pin edges facing across a channel that holds their
# logic, so the west RAM of each pair is mirrored.
set ram_master  [[dict get $log_rams 0 data] getMaster]
set ram_width   [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height  [ord::dbu_to_microns [$ram_master getHeight]]

set pair_step   [expr {$ram_width + 2 * $halo + $channel}]
set back_step   [expr {$ram_width + 2 * $halo}]

set data_y  [snap_up $core_bottom 0.048]
set meta_y  [snap_up [expr {$data_y + $ram_height + 2 * $halo}] 0.048]

# West of the spine, from the west edge
set x $core_left
foreach bank {0 1 2 3} step [list $pair_step $back_step $pair_step $back_step] {
  set bank_x($bank) [snap_up $x 0.054]
  set x [expr {$bank_x($bank) + $step}]
}

# East of the spine, from the east edge
set x [expr {$core_right - $ram_width}]
foreach bank {7 6 5 4} step [list $pair_step $back_step $pair_step $back_step] {
  set bank_x($bank) [snap $x 0.054]
  set x [expr {$bank_x($bank) - $step}]
}

foreach bank {0 1 2 3 4 5 6 7} {
  set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  place_ram [dict get $log_rams $bank data] $bank_x($bank) $data_y $orientation
  place_ram [dict get $log_rams $bank meta] $bank_x($bank) $meta_y $orientation
}

# -----------------------------------------------------------------------------
# Bank logic regions
# -----------------------------------------------------------------------------

# Bank of a window slot register: slot s of the whole window, or local
# slot j of side k (four banks a side), writes bank s mod 8 or 4k + j mod 4
proc srl_window_bank {name} {
  if {[regexp {^u_window\.gen_side\\?\[(\d+)\\?\]\.u_side\.gen_slot\\?\[(\d+)\\?\]\.} $name -> side slot]} {
    return [expr {4 * $side + $slot % 4}]
  }
  if {[regexp {^u_window\.gen_slot\\?\[(\d+)\\?\]\.} $name -> slot]} {
    return [expr {$slot % 8}]
  }
  return -1
}

# The registers of each bank pair must stand in the pair's channel. Left
# free, the placer put the result registers of banks 0 to 3 east of the
# spine, up to 250 um from their RAMs, and the read path of cycle 4 missed
# by up to 510 ps on global routes (run route1). Global placement keeps
# every other cell out of a region, and the bank registers alone filled 14 %
# of their channels at 52 %, so with SRL_WINDOW_REGIONS the store window
# slots of the pair's banks (slot s writes bank s mod 8) join them there.
set ram_top [expr {$meta_y + $ram_height + $halo}]

# With SRL_RETURN_REGIONS the cells of each side's return chain join the
# pair of the bank that they merge. Left free, the placer put those of
# banks 2 and 3 in the spine, and 589 result nets crossed its west edge
# instead of one merged result a requester (run a3).
set return_of [dict create]
if {$::env(SRL_RETURN_REGIONS)} {
  source [file join [file dirname [info script]] return_cells.tcl]
  set return_of [srl_return_chain_cells $block 16]
}

foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  lassign $pair west east
  set left   [expr {$bank_x($west) + $ram_width + $halo}]
  set right  [expr {$bank_x($east) - $halo}]
  set name   bank_pair_$west
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $ram_top]
  set group [odb::dbGroup_create $region $name]

  set members 0
  set slots 0
  set returns 0
  dict for {inst bank} $return_of {
    if {$bank in $pair} {
      $group addInst $inst
      incr returns
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inst_name [$inst getName]
    if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.} $inst_name -> bank] && $bank in $pair} {
      $group addInst $inst
      incr members
    } elseif {$::env(SRL_WINDOW_REGIONS) && [srl_window_bank $inst_name] in $pair} {
      $group addInst $inst
      incr slots
    }
  }
  puts [format "srl region: %-12s %8.3f %8.3f %8.3f %8.3f  %d bank, %d return and %d window cells" \
    $name $left $core_bottom $right $ram_top $members $returns $slots]
}

# -----------------------------------------------------------------------------
# Store window sides
# -----------------------------------------------------------------------------

# The rest of each side's logic (its search, youngest match, data selection
# and lookups) stands in a strip of the band over its banks, sized for
# SRL_WINDOW_DENSITY. Left free, the placer spread that logic along the
# path to the centre, and every slot's data crossed the spine edge (a1).
if {$::env(SRL_WINDOW_REGIONS)} {
  source [file join [file dirname [info script]] window_cells.tcl]
  set side_of [srl_window_side_cells $block 16 40]

  set core_top [ord::dbu_to_microns [$core yMax]]
  set west_right [expr {$bank_x(3) + $ram_width + $halo}]
  set east_left  [expr {$bank_x(4) - $halo}]
  foreach side {0 1} {
    set side_cells($side) {}
    set side_area($side) 0.0
  }
  dict for {inst side} $side_of {
    if {[$inst getGroup] ne "NULL"} continue
    lappend side_cells($side) $inst
    set master [$inst getMaster]
    set side_area($side) [expr {$side_area($side) + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }

  foreach side {0 1} name {window_west window_east} left [list $core_left $east_left] \
      right [list $west_right $core_right] {
    if {[llength $side_cells($side)] == 0} continue
    set height [expr {$side_area($side) / $::env(SRL_WINDOW_DENSITY) / ($right - $left)}]
    set top    [expr {min($ram_top + $height, $core_top)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $ram_top] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $side_cells($side) {
      $group addInst $inst
    }
    puts [format "srl region: %-12s %8.3f %8.3f %8.3f %8.3f  %d cells, %.0f um2" \
      $name $left $ram_top $right $top [llength $side_cells($side)] $side_area($side)]
  }
}

# -----------------------------------------------------------------------------
# Index RAMs
# -----------------------------------------------------------------------------

# Two facing pairs on the south edge of the spine, back to back. At mid
# height they cut M2 and M4 where the buses of all eight banks meet, and
# global routing overflowed there (runs 8 and 9).
set index_master  [[dict get $index_rams 0] getMaster]
set index_width   [ord::dbu_to_microns [$index_master getWidth]]
set index_height  [ord::dbu_to_microns [$index_master getHeight]]

set spine_left   [expr {$bank_x(3) + $ram_width + $halo}]
set spine_right  [expr {$bank_x(4) - $halo}]
set spine_center [expr {($spine_left + $spine_right) / 2.0}]

# With SRL_INDEX_PINS set to west, every index RAM faces west instead, each
# with a channel of its own: on att13 the write logic of all four stood
# west of index RAM 0, and the channel between RAMs 0 and 1 served the
# pins of both.
set index_y      [snap_up $core_bottom 0.048]
if {$::env(SRL_INDEX_PINS) eq "facing"} {
  set index_span [expr {4 * $index_width + 6 * $halo + 2 * $spacing}]
  set index_steps [list \
    [expr {$index_width + 2 * $halo + $spacing}] \
    [expr {$index_width + 2 * $halo}] \
    [expr {$index_width + 2 * $halo + $spacing}] \
    0]
  set index_orientations {MY R0 MY R0}
} elseif {$::env(SRL_INDEX_PINS) eq "west"} {
  set index_span [expr {4 * $index_width + 6 * $halo + 3 * $spacing}]
  set step [expr {$index_width + 2 * $halo + $spacing}]
  set index_steps [list $step $step $step 0]
  set index_orientations {R0 R0 R0 R0}
} else {
  utl::error FLW 929 "SRL_INDEX_PINS is '$::env(SRL_INDEX_PINS)', not facing or west"
}

set x [expr {$spine_center - $index_span / 2.0}]
foreach number {0 1 2 3} step $index_steps orientation $index_orientations {
  set index_x [snap $x 0.054]
  place_ram [dict get $index_rams $number] $index_x $index_y $orientation
  set x [expr {$index_x + $step}]
}

# -----------------------------------------------------------------------------
# Index RAM write logic
# -----------------------------------------------------------------------------

# With SRL_INDEX_WRITE_REGION set ({x0 y0 x1 y1} in um), the combinational
# cells up to SRL_INDEX_WRITE_LEVELS levels back from the index RAMs' write
# data and mask pins stand in that region through global placement. On
# att13, global placement packed those cones of all four RAMs (the
# selection of each bucket's log position among the window slots) between
# log bank 3 and index RAM 0, up to 70 um west of RAMs 2 and 3, and 2,669
# of the detailed route's 2,894 violations stood there.
if {[info exists ::env(SRL_INDEX_WRITE_REGION)] && [llength $::env(SRL_INDEX_WRITE_REGION)] == 4} {
  lassign $::env(SRL_INDEX_WRITE_REGION) x0 y0 x1 y1
  set levels $::env(SRL_INDEX_WRITE_LEVELS)
  set frontier {}
  dict for {number inst} $index_rams {
    foreach iterm [$inst getITerms] {
      if {[regexp {^(wdata_in|wmask_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set cone [dict create]
  for {set level 1} {$level <= $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cone $inst]} continue
        dict set cone $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  set region [odb::dbRegion_create $block index_write]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region index_write]
  set area 0.0
  foreach inst [dict keys $cone] {
    if {[$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "srl region: %-12s %8.3f %8.3f %8.3f %8.3f  %d cells, %.0f um2, %d levels" \
    index_write $x0 $y0 $x1 $y1 [llength [$group getInsts]] $area $levels]
}

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

# The tapcell step cuts the rows within MACRO_ROWS_HALO of each RAM. The
# halo is also kept on each instance for the placers and the floorplan check.
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}
