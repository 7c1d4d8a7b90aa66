# =============================================================================
# check_floorplan.tcl : placed srl against its floorplan and scan plan
# =============================================================================

# Figures of the plan
set plan_utilization   52.0
set plan_aspect        4.0
set plan_halo          2.0
set plan_chains        20
set plan_chain_length  500
set plan_top_layer     M7

set failures 0
set misses   0

# A miss whose key stands in the pending list is reported, not failed.
set pending_keys {}
if {[info exists ::env(PENDING_LIST)]} {
  if {![file readable $::env(PENDING_LIST)]} {
    puts "FAIL inputs: $::env(PENDING_LIST) cannot be read"
    exit 1
  }
  set file [open $::env(PENDING_LIST)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $file
}

proc result {passed item detail {key ""}} {
  global failures misses pending_keys
  if {$passed} {
    puts "PASS $item: $detail"
  } elseif {$key ne "" && $key in $pending_keys} {
    puts "MISS $item: $detail (pending as $key)"
    incr misses
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {FLOORPLAN_DB SYNTH_DB FLOW_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}

foreach path [concat $::env(FLOORPLAN_DB) $::env(SYNTH_DB) $::env(FLOW_SETTINGS)] {
  if {![file readable $path]} {
    puts "FAIL inputs: $path cannot be read"
    exit 1
  }
}

set legal    [expr {[info exists ::env(FLOORPLAN_LEGAL)] && $::env(FLOORPLAN_LEGAL) == 1}]
set mutation [expr {[info exists ::env(CHECK_MUTATION)] ? $::env(CHECK_MUTATION) : ""}]

# Later settings files override earlier ones.
set settings [dict create]
foreach path $::env(FLOW_SETTINGS) {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
}

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# The database as the flow wrote it, or with one planted fault
if {$mutation eq "pin_side"} {
  set die [$block getDieArea]
  place_pin -pin_name ret0_valid -layer M5 -pin_size {0.024 0.5} -force_to_die_boundary \
    -location [list [microns [expr {([$die xMin] + [$die xMax]) / 2}]] 0]
} elseif {$mutation ne ""} {
  puts "FAIL inputs: unknown mutation $mutation"
  exit 1
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}]
}

set top_level [layer_level $plan_top_layer]

result [expr {[setting SRL_CORE_UTILIZATION] == $plan_utilization}] settings:SRL_CORE_UTILIZATION \
  "[setting SRL_CORE_UTILIZATION], plan $plan_utilization" utilization
result [expr {[setting SRL_ASPECT_RATIO] == $plan_aspect}] settings:SRL_ASPECT_RATIO \
  "[setting SRL_ASPECT_RATIO], plan $plan_aspect"
result [expr {[setting SRL_MACRO_HALO] >= $plan_halo}] settings:SRL_MACRO_HALO \
  "[setting SRL_MACRO_HALO] um, plan $plan_halo"
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  result [expr {[setting $name] ne "" && [setting $name] >= $plan_halo}] settings:$name \
    "[setting $name] um, plan $plan_halo"
}
result [expr {[setting SRL_SCAN_CHAINS] == $plan_chains}] settings:SRL_SCAN_CHAINS \
  "[setting SRL_SCAN_CHAINS], plan $plan_chains"
result [expr {[setting SRL_SCAN_CHAIN_LENGTH] ne "" && [setting SRL_SCAN_CHAIN_LENGTH] <= $plan_chain_length}] \
  settings:SRL_SCAN_CHAIN_LENGTH "[setting SRL_SCAN_CHAIN_LENGTH], plan at most $plan_chain_length"
result [expr {[layer_level [setting MAX_ROUTING_LAYER]] <= $top_level}] settings:MAX_ROUTING_LAYER \
  "[setting MAX_ROUTING_LAYER], plan $plan_top_layer"
result [expr {[layer_level [setting MIN_ROUTING_LAYER]] <= $top_level}] settings:MIN_ROUTING_LAYER \
  "[setting MIN_ROUTING_LAYER]"

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + ([microns [$master getWidth]] + 2 * $plan_halo) \
      * ([microns [$master getHeight]] + 2 * $plan_halo)}]
  } elseif {![string match TAPCELL* [$master getName]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Synthesized cell area, from its own database
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_DB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

set free_area [expr {$core_area - $macro_area}]
set start     [expr {100.0 * $synth_area / $free_area}]
set placed    [expr {100.0 * $cell_area / $free_area}]
set aspect    [expr {$core_width / $core_height}]

result [expr {abs($start - $plan_utilization) <= 1.0}] utilization:start \
  [format "%.1f %% of %.0f um2 left by macros and halos (synthesized %.0f um2), plan %.0f %%" \
    $start $free_area $synth_area $plan_utilization] utilization
puts [format "INFO utilization:placed %.1f %% (%.0f um2 of cells without taps and fill)" $placed $cell_area]
# Die area against the locked goal, read from the limits file
set limits_path [expr {[info exists ::env(LIMITS_FILE)] ? $::env(LIMITS_FILE) \
  : [file join [file dirname [info script]] .. signoff srl.limits.toml]}]
set die_goal ""
if {[file readable $limits_path]} {
  set file [open $limits_path]
  set text [read $file]
  close $file
  regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $text -> die_goal
}
set die_box  [$block getDieArea]
set die_area [expr {[microns [$die_box dx]] * [microns [$die_box dy]]}]
if {$die_goal eq ""} {
  result 0 outline:die_area "no die_area_um2 goal in $limits_path"
} else {
  result [expr {$die_area <= $die_goal}] outline:die_area \
    [format "die %.3f x %.3f um, %.1f um2, goal at most %.1f um2" \
      [microns [$die_box dx]] [microns [$die_box dy]] $die_area $die_goal] srl:goals:die_area_um2
}
result [expr {abs($aspect - $plan_aspect) <= 0.05}] outline:aspect \
  [format "core %.2f x %.2f um, %.3f to 1" $core_width $core_height $aspect]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc halo_box {inst halo} {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set log_rams [dict create]
set index_rams [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_(meta|data)\.} $name -> bank word]} {
    dict set log_rams $bank $word $inst
  } elseif {[regexp {u_index\.gen_ram\\?\[(\d+)\\?\]\.} $name -> number]} {
    dict set index_rams $number $inst
  } else {
    result 0 macros:names "$name is neither a log nor an index RAM"
  }
}
result [expr {[dict size $log_rams] == 8 && [dict size $index_rams] == 4 && [llength $macros] == 20}] \
  macros:count "[dict size $log_rams] log banks, [dict size $index_rams] index RAMs, [llength $macros] macros"

# Keep-outs: no row, no other macro and, once legal, no cell in a halo
set rows [$block getRows]
foreach inst $macros {
  set keep_out [halo_box $inst $plan_halo]
  set intruders {}

  foreach row $rows {
    if {[overlaps $keep_out [box_of [$row getBBox]]]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $keep_out [box_of [$other getBBox]]]} {
      lappend intruders "macro [$other getName]"
    }
  }
  if {$legal} {
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && [overlaps $keep_out [box_of [$cell getBBox]]]} {
        lappend intruders "cell [$cell getName]"
      }
    }
  }

  set halo [$inst getHalo]
  set halo_ok [expr {$halo ne "NULL" && [microns [$halo xMin]] >= $plan_halo && [microns [$halo xMax]] >= $plan_halo \
    && [microns [$halo yMin]] >= $plan_halo && [microns [$halo yMax]] >= $plan_halo}]

  result [expr {![llength $intruders] && $halo_ok}] halo:[$inst getName] \
    [expr {[llength $intruders] ? "[llength $intruders] in the keep-out, first [lindex $intruders 0]" \
      : ($halo_ok ? "clear for $plan_halo um" : "instance halo under $plan_halo um")}]
}

# Orientation and order: the west RAM of each pair is mirrored, meta
# above data, banks 0 to 3 west of the index RAMs and 4 to 7 east, and
# the index RAMs on the south edge between them.
set core_bottom [microns [$core yMin]]
set previous -1e9

foreach bank {0 1 2 3 4 5 6 7} {
  if {![dict exists $log_rams $bank data] || ![dict exists $log_rams $bank meta]} continue
  set data [dict get $log_rams $bank data]
  set meta [dict get $log_rams $bank meta]
  set wanted [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  set x [microns [[$data getBBox] xMin]]

  result [expr {[$data getOrient] eq $wanted && [$meta getOrient] eq $wanted}] orientation:bank$bank \
    "data [$data getOrient], meta [$meta getOrient], plan $wanted"
  result [expr {abs([microns [[$data getBBox] yMin]] - $core_bottom) < 0.1 \
    && [[$meta getBBox] yMin] > [[$data getBBox] yMax] \
    && [[$meta getBBox] xMin] == [[$data getBBox] xMin] && $x > $previous}] position:bank$bank \
    [format "data at (%.2f, %.2f), meta at (%.2f, %.2f)" $x [microns [[$data getBBox] yMin]] \
      [microns [[$meta getBBox] xMin]] [microns [[$meta getBBox] yMin]]]
  set previous $x
  set bank_x($bank) $x
}

foreach number {0 1 2 3} {
  if {![dict exists $index_rams $number]} continue
  set inst [dict get $index_rams $number]
  set box [$inst getBBox]
  set wanted [expr {$number % 2 == 0 ? "MY" : "R0"}]
  set x [microns [$box xMin]]

  result [expr {[$inst getOrient] eq $wanted}] orientation:index$number "[$inst getOrient], plan $wanted"
  result [expr {[info exists bank_x(3)] && [info exists bank_x(4)] && $x > $bank_x(3) && $x < $bank_x(4) \
    && abs([microns [$box yMin]] - $core_bottom) < 0.1}] position:index$number \
    [format "at (%.2f, %.2f), core bottom %.2f" $x [microns [$box yMin]] $core_bottom]
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set sides {
  north {ret* ld*}
  south {drn*}
  west  {ckpt* rwd* perr*}
  east  {s_axi_* clk aclk rst_n aresetn scan_*}
}

set die [$block getDieArea]
set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]

  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }

  set found ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { set found north }
      if {[$box yMin] <= [$die yMin]} { set found south }
      if {[$box xMin] <= [$die xMin]} { set found west }
      if {[$box xMax] >= [$die xMax]} { set found east }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { set found "above $plan_top_layer" }
    }
  }

  if {$wanted eq "" || $found ne $wanted} {
    lappend wrong $name
    result 0 pins:$name "on side '$found', plan '$wanted'"
  }
}
result [expr {![llength $wrong]}] pins:sides "$ports signal ports, [llength $wrong] off their side"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow netlist.tcl]

# Scan inputs and ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set ports_by_name [dict create]
foreach bterm [$block getBTerms] {
  dict set ports_by_name [$bterm getName] $bterm
}

set on_chain [dict create]
set chain_count 0
for {set number 0} {$number < $plan_chains} {incr number} {
  set item chains:$number
  if {![dict exists $ports_by_name "scan_in\[$number\]"] || ![dict exists $ports_by_name "scan_out\[$number\]"]} {
    result 0 $item "no scan_in or scan_out port"
    continue
  }

  set net [[dict get $ports_by_name "scan_in\[$number\]"] getNet]
  set length 0
  set clocks [dict create]
  set fault ""

  while {$fault eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$number\]"} {
        set fault "ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      set fault "[$inst getName] is on two chains"
      break
    }
    dict set on_chain [$inst getName] $number
    dict set clocks [clock_port [$inst findITerm CLK]] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }

  set clock_list [dict keys $clocks]
  if {$fault eq "" && [llength $clock_list] > 1} {
    set fault "mixes clocks $clock_list"
  }
  if {$fault eq "" && $length > $plan_chain_length} {
    set fault "$length flops, plan at most $plan_chain_length"
  }
  if {$fault eq ""} {
    incr chain_count
  }
  result [expr {$fault eq ""}] $item [expr {$fault eq "" ? "$length flops on [join $clock_list]" : $fault}]
}
result [expr {$chain_count == $plan_chains}] chains:count "$chain_count of $plan_chains chains whole"

set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master] && ![dict exists $on_chain [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
result [expr {![llength $unchained]}] chains:coverage \
  "[dict size $on_chain] flops on chains, [llength $unchained] off them [lrange $unchained 0 2]"

# -----------------------------------------------------------------------------
# Signal layers
# -----------------------------------------------------------------------------

# signoff's routing check counts the nets above the top layer itself
# (routing.top_layer), so no count is made here.


puts "check_floorplan: $failures failures, $misses pending misses"
exit [expr {$failures ? 1 : 0}]
