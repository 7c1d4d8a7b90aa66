# =============================================================================
# crossing_report.tcl : nets, tracks and cell area at the cuts of srl
# =============================================================================

# Share of the usable horizontal tracks that the crossing nets may take
set budget 0.60

# Nets of more pins carry no unit to the logic around them
set spread_limit 50

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc fail {item detail} {
  puts "FAIL $item: $detail"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {CROSSING_DB CROSSING_OUT} {
  if {![info exists ::env($name)]} {
    fail inputs "$name is not set"
  }
}
set db_path  $::env(CROSSING_DB)
set out_path $::env(CROSSING_OUT)
file delete -force $out_path

if {![file readable $db_path]} {
  fail inputs "$db_path cannot be read"
}
if {[catch {read_db $db_path} message] || [ord::get_db_block] eq "NULL"} {
  fail inputs "$db_path is no readable database ($message)"
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Routing layers from the flow's settings
set settings [dict create]
set file [open [file join $flow_dir config.mk]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

set layer_range {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [expr {[dict exists $settings $name] ? [$tech findLayer [dict get $settings $name]] : "NULL"}]
  if {$layer eq "NULL"} {
    fail settings "$name is not set to a layer in flow/config.mk"
  }
  lappend layer_range [$layer getRoutingLevel]
}
lassign $layer_range bottom_level top_level

# Global routing adjustments, by routing level
set adjustment [dict create]
set file [open [file join $flow_dir fastroute.tcl]]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*set_global_routing_layer_adjustment\M} $line]} continue
  if {![regexp {^\s*set_global_routing_layer_adjustment\s+(\w+)(?:-(\w+))?\s+([0-9.]+)\s*$} $line -> first last value]} {
    fail adjustment "cannot parse '[string trim $line]' in flow/fastroute.tcl"
  }
  if {$last eq ""} {
    set last $first
  }
  set from [$tech findLayer $first]
  set to   [$tech findLayer $last]
  if {$from eq "NULL" || $to eq "NULL"} {
    fail adjustment "unknown layer in '[string trim $line]' in flow/fastroute.tcl"
  }
  for {set level [$from getRoutingLevel]} {$level <= [$to getRoutingLevel]} {incr level} {
    dict set adjustment $level $value
  }
}
close $file

set horizontal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  set level [$layer getRoutingLevel]
  if {$level < $bottom_level || $level > $top_level} continue
  if {![dict exists $adjustment $level]} {
    fail adjustment "no adjustment for [$layer getName] in flow/fastroute.tcl"
  }
  lappend horizontal_layers $layer
}

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

set mutation [expr {[info exists ::env(CROSSING_MUTATION)] ? $::env(CROSSING_MUTATION) : ""}]

if {$mutation eq "unplaced"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus UNPLACED
      break
    }
  }
} elseif {$mutation eq "lost_ram"} {
  # Bank 5's meta RAM renamed out of its bank
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {gen_bank?\[5?\].u_bank.u_meta.*} [$inst getName]]} {
      $inst rename "selftest_ram_[$inst getId]"
    }
  }
} elseif {$mutation ne ""} {
  fail inputs "unknown mutation $mutation"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  fail unplaced "[llength $unplaced] instances not placed, first [lindex $unplaced 0]"
}

# -----------------------------------------------------------------------------
# RAMs
# -----------------------------------------------------------------------------

set log_rams   [dict create]
set index_rams [dict create]
set ram_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_(meta|data)\.} $name -> bank word]} {
    dict set log_rams $bank $word $inst
  } elseif {[regexp {^u_index\.gen_ram\\?\[(\d+)\\?\]\.} $name -> number]} {
    dict set index_rams $number $inst
  } else {
    lappend ram_faults "$name is neither a log nor an index RAM"
  }
}

# Box of a RAM in um, as xmin ymin xmax ymax, and its halo
proc ram_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc ram_halo {inst} {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return 0.0
  }
  return [microns [::tcl::mathfunc::max [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
}

foreach bank {0 1 2 3 4 5 6 7} {
  foreach word {data meta} {
    if {![dict exists $log_rams $bank $word]} {
      lappend ram_faults "bank $bank has no $word RAM"
    }
  }
}
foreach number {0 1 2 3} {
  if {![dict exists $index_rams $number]} {
    lappend ram_faults "index RAM $number is missing"
  }
}
if {[llength $ram_faults]} {
  foreach fault $ram_faults {
    puts "FAIL rams: $fault"
  }
  exit 1
}

# Columns from west to east: each bank one column, meta above data
set columns {}
foreach bank {0 1 2 3} {
  lappend columns bank$bank [ram_box [dict get $log_rams $bank data]]
}
foreach number {0 1 2 3} {
  lappend columns index$number [ram_box [dict get $index_rams $number]]
}
foreach bank {4 5 6 7} {
  lappend columns bank$bank [ram_box [dict get $log_rams $bank data]]
}

foreach bank {0 1 2 3 4 5 6 7} {
  lassign [ram_box [dict get $log_rams $bank data]] data_left data_bottom data_right data_top
  lassign [ram_box [dict get $log_rams $bank meta]] meta_left meta_bottom meta_right
  if {abs($meta_left - $data_left) > 0.001 || abs($meta_right - $data_right) > 0.001 || $meta_bottom < $data_top} {
    lappend ram_faults "bank $bank is no column of data below meta"
  }
}
set previous_name  ""
set previous_right -1e9
foreach {name box} $columns {
  if {[lindex $box 0] <= $previous_right} {
    lappend ram_faults "$name does not stand east of $previous_name"
  }
  set previous_name  $name
  set previous_right [lindex $box 2]
}
if {[llength $ram_faults]} {
  foreach fault $ram_faults {
    puts "FAIL rams: $fault"
  }
  exit 1
}

proc left_of {name} {
  return [lindex [dict get $::columns $name] 0]
}

proc right_of {name} {
  return [lindex [dict get $::columns $name] 2]
}

# -----------------------------------------------------------------------------
# Cuts
# -----------------------------------------------------------------------------

# Pair boundaries, the centre line and the index channels lie midway
# between their RAMs, and the spine edges on the outer edge of the halo.
set halo_west [ram_halo [dict get $log_rams 3 data]]
set halo_east [ram_halo [dict get $log_rams 4 data]]

set cuts [list \
  pair_west       [expr {([right_of bank1] + [left_of bank2]) / 2.0}]   "banks 0-1 | banks 2-3" \
  spine_west      [expr {[right_of bank3] + $halo_west}]                "bank 3 | spine" \
  index_west      [expr {([right_of index0] + [left_of index1]) / 2.0}] "channel of index RAMs 0 and 1" \
  centre          [expr {([right_of index1] + [left_of index2]) / 2.0}] "index RAM 1 | index RAM 2" \
  index_east      [expr {([right_of index2] + [left_of index3]) / 2.0}] "channel of index RAMs 2 and 3" \
  spine_east      [expr {[left_of bank4] - $halo_east}]                 "spine | bank 4" \
  pair_east       [expr {([right_of bank5] + [left_of bank6]) / 2.0}]   "banks 4-5 | banks 6-7"]

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# -----------------------------------------------------------------------------
# Units and groups
# -----------------------------------------------------------------------------

# Registers and macros keep their hierarchy in their names, while the
# cells and nets that synthesis, placement and repair made up are numbered.
proc is_numbered {name} {
  return [regexp {^(_[0-9_]+_?|(net|place|input|output|wire|load_slew|split|rebuffer|clone|hold|fanout|max_length|max_cap)[0-9]+)$} $name]
}

proc plain_name {name} {
  regsub {\$.*$} [string map {\\ ""} $name] "" name
  return $name
}

# A unit runs to the first module instance (u_*) of a name, so
# gen_bank[3].u_bank and u_window; names of one level are the top's.
proc unit_of {name} {
  set levels [split [plain_name $name] .]
  if {[llength $levels] == 1} {
    return srl
  }
  set unit {}
  foreach level [lrange $levels 0 end-1] {
    lappend unit $level
    if {[string match u_* $level]} break
  }
  return [join $unit .]
}

proc bus_of {name} {
  regsub {\[[0-9]+\]$} [plain_name $name] "" bus
  return $bus
}

set inst_unit [dict create]
foreach inst [$block getInsts] {
  if {![is_numbered [$inst getName]]} {
    dict set inst_unit $inst [unit_of [$inst getName]]
  }
}

proc majority {units} {
  set counts [dict create]
  foreach unit $units {
    dict incr counts $unit
  }
  set best ""
  set best_count 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $best_count} {
      set best $unit
      set best_count [dict get $counts $unit]
    }
  }
  return $best
}

# Signal, clock and supply nets. A clock net reaches a clock pin.
set signal_nets {}
set clock_nets  [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set clocked [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
      break
    }
  }
  if {$clocked} {
    dict set clock_nets $net 1
  } else {
    lappend signal_nets $net
  }
}

# A numbered net driven by a named register or RAM, or loading a RAM,
# takes that register's bus or that RAM pin's bus as its group.
set net_source [dict create]

proc source_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] "" pin
    return "[plain_name [$inst getName]]/$pin (RAM [string tolower [$iterm getIoType]])"
  }
  return "[bus_of [$inst getName]] (register)"
}

# Unit of each net: its own name, else its driver, else its named loads,
# else the nearest resolved net through the numbered cells on it
set net_unit [dict create]
set pending {}
foreach net $signal_nets {
  if {![is_numbered [$net getName]]} {
    dict set net_unit $net [unit_of [$net getName]]
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $inst_unit $inst]} continue
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [dict get $inst_unit $inst]
      dict set net_source $net [source_of $iterm]
    } else {
      lappend loads [dict get $inst_unit $inst]
      if {[[$inst getMaster] isBlock] && ![dict exists $net_source $net]} {
        dict set net_source $net [source_of $iterm]
      }
    }
  }
  if {$driver ne ""} {
    dict set net_unit $net $driver
  } elseif {[llength $loads]} {
    dict set net_unit $net [majority $loads]
  } else {
    lappend pending $net
  }
}

set rounds 0
while {[llength $pending] && $rounds < 20} {
  incr rounds
  set found [dict create]
  set still {}
  foreach net $pending {
    set units {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $inst_unit $inst]} continue
      foreach other [$inst getITerms] {
        set neighbour [$other getNet]
        if {$neighbour eq "NULL" || $neighbour eq $net || ![dict exists $net_unit $neighbour]} continue
        if {[$neighbour getITermCount] > $spread_limit} continue
        lappend units [dict get $net_unit $neighbour]
      }
    }
    if {[llength $units]} {
      dict set found $net [majority $units]
    } else {
      lappend still $net
    }
  }
  if {![dict size $found]} break
  set net_unit [dict merge $net_unit $found]
  set pending $still
}
set unresolved [llength $pending]
foreach net $pending {
  dict set net_unit $net unresolved
}

proc net_group {net} {
  if {[dict exists $::net_source $net]} {
    return [dict get $::net_source $net]
  }
  if {[is_numbered [$net getName]]} {
    return "[dict get $::net_unit $net] (logic)"
  }
  return [bus_of [$net getName]]
}

# -----------------------------------------------------------------------------
# Crossing nets
# -----------------------------------------------------------------------------

# Pins at their shapes' centres, ports at their boxes' centres
proc net_span {net} {
  set left  1e12
  set right -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set left  [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set left  [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
  }
  return [list [microns $left] [microns $right]]
}

foreach {cut x label} $cuts {
  set crossing($cut) 0
  set clock_crossing($cut) 0
  set cut_groups($cut) [dict create]
  set cut_units($cut) [dict create]
}

foreach net $signal_nets {
  lassign [net_span $net] left right
  foreach {cut x label} $cuts {
    if {$left < $x && $right > $x} {
      incr crossing($cut)
      dict incr cut_groups($cut) [net_group $net]
      dict incr cut_units($cut) [dict get $net_unit $net]
    }
  }
}
foreach net [dict keys $clock_nets] {
  lassign [net_span $net] left right
  foreach {cut x label} $cuts {
    if {$left < $x && $right > $x} {
      incr clock_crossing($cut)
    }
  }
}

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

# RAM obstructions in um, placed. In x each spans the RAM and its halo: a
# track in the halo beside a RAM ends at the RAM, so a net crossing there
# must pass the RAM on a layer above it. The register file leaves 0.1 um of
# M4 free at its edges, which no route can use to cross it.
proc placed_obstructions {inst layer} {
  set master [$inst getMaster]
  set height [$master getHeight]
  set y0     [[$inst getBBox] yMin]
  lassign [ram_box $inst] left bottom right top
  set halo [ram_halo $inst]
  set boxes {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $layer} continue
    switch [$inst getOrient] {
      R0 - MY   { set span [list [$obstruction yMin] [$obstruction yMax]] }
      MX - R180 { set span [list [expr {$height - [$obstruction yMax]}] [expr {$height - [$obstruction yMin]}]] }
      default   { fail rams "[$inst getName] stands in orientation [$inst getOrient]" }
    }
    lassign $span low high
    lappend boxes [list [expr {$left - $halo}] [microns [expr {$y0 + $low}]] \
      [expr {$right + $halo}] [microns [expr {$y0 + $high}]]]
  }
  return $boxes
}

# Supply shapes on each horizontal layer: wires and via landings
foreach layer $horizontal_layers {
  set grid_boxes($layer) {}
  set ram_boxes($layer) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set ram_boxes($layer) [concat $ram_boxes($layer) [placed_obstructions $inst $layer]]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        if {[info exists grid_boxes($layer)]} {
          lappend grid_boxes($layer) [list [microns [$shape xMin]] [microns [$shape yMin]] \
            [microns [$shape xMax]] [microns [$shape yMax]]]
        }
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[info exists grid_boxes($layer)]} {
          lappend grid_boxes($layer) [list [microns [expr {$via_x + [$box xMin]}]] [microns [expr {$via_y + [$box yMin]}]] \
            [microns [expr {$via_x + [$box xMax]}]] [microns [expr {$via_y + [$box yMax]}]]]
        }
      }
    }
  }
}

# A cut within half a site of a halo counts as in it: back-to-back RAMs
# snapped to the sites leave a sliver between their halos that no cell
# or route can use.
set slack [microns [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / 2}]]

# A track is blocked at x where a wire on it would come closer to a shape
# than the layer's spacing.
proc blocked {boxes x y reach margin} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left - $margin && $x <= $right + $margin && $y + $reach > $bottom && $y - $reach < $top} {
      return 1
    }
  }
  return 0
}

foreach layer $horizontal_layers {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail tracks "no track grid on [$layer getName]"
  }
  set track_y($layer) {}
  foreach y [$grid getGridY] {
    set y [microns $y]
    if {$y >= $core_bottom && $y <= $core_top} {
      lappend track_y($layer) $y
    }
  }
  set reach($layer) [microns [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
}

foreach {cut x label} $cuts {
  set usable_total 0.0
  foreach layer $horizontal_layers {
    set near_rams {}
    foreach box $ram_boxes($layer) {
      if {$x >= [lindex $box 0] - $slack && $x <= [lindex $box 2] + $slack} {
        lappend near_rams $box
      }
    }
    set near_grid {}
    foreach box $grid_boxes($layer) {
      if {$x >= [lindex $box 0] && $x <= [lindex $box 2]} {
        lappend near_grid $box
      }
    }
    set by_rams 0
    set by_grid 0
    foreach y $track_y($layer) {
      if {[blocked $near_rams $x $y $reach($layer) $slack]} {
        incr by_rams
      } elseif {[blocked $near_grid $x $y $reach($layer) 0]} {
        incr by_grid
      }
    }
    set all  [llength $track_y($layer)]
    set free [expr {$all - $by_rams - $by_grid}]
    set usable [expr {$free * (1.0 - [dict get $adjustment [$layer getRoutingLevel]])}]
    set tracks($cut,$layer) [list $all $by_rams $by_grid $free $usable]
    set usable_total [expr {$usable_total + $usable}]
  }
  if {$usable_total <= 0} {
    fail tracks "cut $cut at x = [format %.3f $x] um has no usable horizontal track"
  }
  set usable_tracks($cut) $usable_total
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Six spans between the core edges, the pair boundaries, the spine edges
# and the centre line, each split at the top of its RAMs with their halos
proc cut_x {name} {
  foreach {cut x label} $::cuts {
    if {$cut eq $name} {
      return $x
    }
  }
}

proc ram_top {insts} {
  set top 0.0
  foreach inst $insts {
    set top [expr {max($top, [lindex [ram_box $inst] 3] + [ram_halo $inst])}]
  }
  return $top
}

set bank_top_west  [ram_top [concat [dict values [dict get $log_rams 0]] [dict values [dict get $log_rams 1]] \
  [dict values [dict get $log_rams 2]] [dict values [dict get $log_rams 3]]]]
set bank_top_east  [ram_top [concat [dict values [dict get $log_rams 4]] [dict values [dict get $log_rams 5]] \
  [dict values [dict get $log_rams 6]] [dict values [dict get $log_rams 7]]]]
set index_top      [ram_top [dict values $index_rams]]

set spans [list \
  outer_w     $core_left             [cut_x pair_west]  $bank_top_west "banks 0-1" \
  inner_w     [cut_x pair_west]      [cut_x spine_west] $bank_top_west "banks 2-3" \
  spine_w     [cut_x spine_west]     [cut_x centre]     $index_top     "index RAMs 0-1" \
  spine_e     [cut_x centre]         [cut_x spine_east] $index_top     "index RAMs 2-3" \
  inner_e     [cut_x spine_east]     [cut_x pair_east]  $bank_top_east "banks 4-5" \
  outer_e     [cut_x pair_east]      $core_right        $bank_top_east "banks 6-7"]

set regions {}
foreach {span left right split label} $spans {
  lappend regions $span.beside [list $left $core_bottom $right $split "beside $label"]
  lappend regions $span.above  [list $left $split $right $core_top "above $label"]
}

# Area of the union of boxes within a region, on the grid of their edges
proc covered_area {region boxes} {
  lassign $region region_left region_bottom region_right region_top
  set clipped {}
  set xs [list $region_left $region_right]
  set ys [list $region_bottom $region_top]
  foreach box $boxes {
    lassign $box left bottom right top
    set left   [expr {max($left, $region_left)}]
    set bottom [expr {max($bottom, $region_bottom)}]
    set right  [expr {min($right, $region_right)}]
    set top    [expr {min($top, $region_top)}]
    if {$left >= $right || $bottom >= $top} continue
    lappend clipped [list $left $bottom $right $top]
    lappend xs $left $right
    lappend ys $bottom $top
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $clipped {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [ram_box $inst] left bottom right top
    set halo [ram_halo $inst]
    lappend keep_outs [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

foreach {region box} $regions {
  lassign $box left bottom right top
  set region_area($region) [expr {($right - $left) * ($top - $bottom)}]
  set free_area($region) [expr {$region_area($region) - [covered_area $box [concat $keep_outs $blockages]]}]
  set cell_area($region) 0.0
  set unit_area($region) [dict create]
}

# Cells by their centres; taps and fill are left out.
proc unit_of_cell {inst} {
  if {[dict exists $::inst_unit $inst]} {
    return [dict get $::inst_unit $inst]
  }
  set units {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::net_unit $net]} {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return [dict get $::net_unit $net]
      }
      lappend units [dict get $::net_unit $net]
    }
  }
  return [expr {[llength $units] ? [majority $units] : "unresolved"}]
}

set total_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set total_cell_area [expr {$total_cell_area + $area}]
  foreach {region region_box} $regions {
    lassign $region_box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set cell_area($region) [expr {$cell_area($region) + $area}]
      dict set unit_area($region) [unit_of_cell $inst] \
        [expr {([dict exists $unit_area($region) [unit_of_cell $inst]] ? [dict get $unit_area($region) [unit_of_cell $inst]] : 0.0) + $area}]
      break
    }
  }
}

set counted 0.0
foreach {region box} $regions {
  set counted [expr {$counted + $cell_area($region)}]
}
if {abs($counted - $total_cell_area) > 0.01} {
  fail regions [format "regions hold %.1f um2 of %.1f um2 of cells" $counted $total_cell_area]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc ranked {counts} {
  return [lsort -stride 2 -index 1 -real -decreasing $counts]
}

# The largest entries of a count, then the rest as "other"
proc print_ranked {channel counts limit pattern} {
  set shown 0
  set rest 0
  foreach {name count} [ranked $counts] {
    if {[incr shown] <= $limit} {
      puts $channel [format $pattern $name $count]
    } else {
      set rest [expr {$rest + $count}]
    }
  }
  puts $channel [format $pattern other $rest]
  puts $channel ""
}

set report [open $out_path w]
puts $report "Generated by scripts/crossing_report.tcl from $db_path; do not edit"
puts $report ""
puts $report [format "Core %.3f to %.3f um in x, %.3f to %.3f um in y; %d signal nets, %d clock nets" \
  $core_left $core_right $core_bottom $core_top [llength $signal_nets] [dict size $clock_nets]]
puts $report ""
puts $report "A net crosses a cut when its pins (cell pins at the centre of their shapes, ports at the"
puts $report "centre of their boxes) lie on both sides. Supply nets are left out, and clock nets (any net"
puts $report "on a clock pin) are counted apart. A named net is grouped by its name without its bit index."
puts $report "A numbered net (_N_, netN) driven by a named register takes the register's bus (register),"
puts $report "one driven by a RAM or loading one takes the RAM pin's bus (RAM output, RAM input), and any"
puts $report "other numbered net is grouped by its unit (logic). The unit of a net is that of its name,"
puts $report "else of its named driver, else the most common unit of its named loads, else the most common"
puts $report "unit of the nets one numbered cell away, repeated outwards ($rounds rounds, $unresolved nets left"
puts $report "unresolved); nets of more than $spread_limit pins pass no unit on. A unit is a name up to its first"
puts $report "module instance (u_*), and names of one level are the top's (srl). A cell's unit is that of"
puts $report "its name, else that of the net it drives."
puts $report ""
puts $report "Tracks are the horizontal tracks of [join [lmap layer $horizontal_layers {$layer getName}] {, }] within the core height at the cut."
puts $report "A track is blocked where a wire on it would come within the layer's spacing of a RAM"
puts $report "obstruction, taken across the RAM's width and halo, or of a supply wire or via landing. A cut"
puts $report "within half a site ([format %.3f $slack] um) of a halo counts as in it. Usable tracks are"
puts $report "the free ones times (1 - the layer adjustment of flow/fastroute.tcl). The budget is"
puts $report [format "%.0f %% of the usable tracks. No RAM stands on the index channel cuts, so all their" [expr {100 * $budget}]]
puts $report "tracks count, though beside the index RAMs they lead into a RAM on either side and serve"
puts $report "only nets with pins in the channel."
puts $report ""

puts $report "1 Cuts"
puts $report ""
puts $report [format "%-11s %9s  %-30s %7s %7s %7s %7s %6s %6s %7s" \
  cut x/um position M2 M4 M6 usable nets clock ratio]
foreach {cut x label} $cuts {
  set row [format "%-11s %9.3f  %-30s" $cut $x $label]
  foreach layer $horizontal_layers {
    append row [format " %7.0f" [lindex $tracks($cut,$layer) 4]]
  }
  set ratio [expr {$crossing($cut) / $usable_tracks($cut)}]
  append row [format " %7.0f %6d %6d %6.1f%%" $usable_tracks($cut) $crossing($cut) $clock_crossing($cut) [expr {100 * $ratio}]]
  if {$ratio > $budget} {
    append row "  OVER"
  }
  puts $report $row
}
puts $report ""

puts $report "2 Tracks by layer"
puts $report ""
puts $report [format "%-11s %-4s %7s %7s %7s %7s %6s %8s" cut layer all rams grid free adjust usable]
foreach {cut x label} $cuts {
  foreach layer $horizontal_layers {
    lassign $tracks($cut,$layer) all by_rams by_grid free usable
    puts $report [format "%-11s %-4s %7d %7d %7d %7d %6.2f %8.1f" $cut [$layer getName] $all $by_rams $by_grid $free \
      [dict get $adjustment [$layer getRoutingLevel]] $usable]
  }
}
puts $report ""

puts $report "3 Crossing signal nets by unit"
puts $report ""
foreach {cut x label} $cuts {
  puts $report [format "%s at x = %.3f um (%s): %d nets" $cut $x $label $crossing($cut)]
  foreach {unit count} [ranked $cut_units($cut)] {
    puts $report [format "  %-40s %6d" $unit $count]
  }
  puts $report ""
}

puts $report "4 Crossing signal nets by group, largest 15"
puts $report ""
foreach {cut x label} $cuts {
  puts $report [format "%s at x = %.3f um (%s): %d nets in %d groups" $cut $x $label $crossing($cut) \
    [dict size $cut_groups($cut)]]
  print_ranked $report $cut_groups($cut) 15 "  %-56s %6d"
}

puts $report "5 Cell area by region"
puts $report ""
puts $report "Regions are spans between the core edges, the pair boundaries, the spine edges and the centre"
puts $report "line, split at the top of the bank RAMs (index RAMs in the spine) with their halos. Free area"
puts $report "is the region less the RAMs with their halos and less placement blockages ([llength $blockages] found)."
puts $report "Cells count by their centres, without taps and fill."
puts $report ""
puts $report [format "%-18s %-22s %8s %8s %8s %8s %8s" region extent x/um y/um area free cells]
foreach {region box} $regions {
  lassign $box left bottom right top label
  set density [expr {$free_area($region) > 0 ? [format "%.1f%%" [expr {100 * $cell_area($region) / $free_area($region)}]] : "-"}]
  puts $report [format "%-18s %-22s %8.2f %8.2f %8.0f %8.0f %8.0f %8s" $region $label \
    [expr {$right - $left}] [expr {$top - $bottom}] $region_area($region) $free_area($region) $cell_area($region) $density]
}
puts $report [format "%-18s %-22s %8s %8s %8s %8s %8.0f" total "" "" "" "" "" $counted]
puts $report ""

puts $report "6 Cell area of the largest units by region, um2"
puts $report ""
foreach {region box} $regions {
  puts $report [format "%s (%s): %.0f um2" $region [lindex $box 4] $cell_area($region)]
  print_ranked $report $unit_area($region) 8 "  %-40s %8.0f"
}
close $report

foreach {cut x label} $cuts {
  puts [format "INFO %-11s x = %8.3f um  %5d nets  %6.0f tracks  %5.1f %%" $cut $x $crossing($cut) \
    $usable_tracks($cut) [expr {100.0 * $crossing($cut) / $usable_tracks($cut)}]]
}
puts "crossing_report: written to $out_path"
