# =============================================================================
# scan_stitch.tcl : scan chains of srl, stitched by location
# =============================================================================

set block   [ord::get_db_block]
set db      [ord::get_db]

# The keep-out cells of global placement come out first (global_place.tcl)
source [file join [file dirname [info script]] place_spots.tcl]
srl_place_spots_remove
set chains  $::env(SRL_SCAN_CHAINS)
set limit   $::env(SRL_SCAN_CHAIN_LENGTH)

set ::scan_buffer [$db findMaster BUFx4_ASAP7_75t_L]

# -----------------------------------------------------------------------------
# Net tracing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] netlist.tcl]

# Clock ports of the registers in the fan-in cone of a data pin
proc cone_clocks {iterm} {
  set clocks  [dict create]
  set pending [list [$iterm getNet]]
  set seen    [dict create]

  while {[llength $pending] && [dict size $seen] < 20000} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} continue

    set inst [$driver getInst]
    set name [$inst getName]
    if {[info exists ::domain_of($name)]} {
      dict set clocks $::domain_of($name) 1
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set clock_pin [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "rclk"}]
      dict set clocks [clock_port [$inst findITerm $clock_pin]] 1
      continue
    }
    foreach input [signal_inputs $inst] {
      lappend pending [$input getNet]
    }
  }

  if {[llength $pending]} {
    dict set clocks unknown 1
  }
  return [dict keys $clocks]
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue

  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk aclk}} {
    utl::error FLW 941 "scan flop [$inst getName] is clocked from '$port'"
  }
  set ::domain_of([$inst getName]) $port
  dict lappend flops $port $inst
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Chains by location
# -----------------------------------------------------------------------------

# Strips of equal count from west to east, each walked in rows of
# alternating direction.
proc order_strips {insts count} {
  set row_height [ord::microns_to_dbu 5.4]
  set sorted {}
  foreach inst $insts {
    lappend sorted [list {*}[flop_center $inst] $inst]
  }
  set sorted [lsort -integer -index 0 $sorted]

  set strips {}
  set total [llength $sorted]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]

    set rows [dict create]
    foreach item [lrange $sorted $first $last] {
      dict lappend rows [expr {[lindex $item 1] / $row_height}] $item
    }

    set chain {}
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -integer -index 0 [dict get $rows $row]]
      if {$row % 2} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend chain [lindex $item 2]
      }
    }
    lappend strips $chain
  }
  return $strips
}

set clk_flops   [expr {[dict exists $flops clk]  ? [dict get $flops clk]  : {}}]
set aclk_flops  [expr {[dict exists $flops aclk] ? [dict get $flops aclk] : {}}]

# The aclk flops get chains of their own.
set aclk_chains [expr {([llength $aclk_flops] + $limit - 1) / $limit}]
set clk_chains  [expr {$chains - $aclk_chains}]

if {[llength $clk_flops] > $clk_chains * $limit} {
  utl::error FLW 942 "[llength $clk_flops] clk flops do not fit $clk_chains chains of $limit"
}

set chain_list [concat [order_strips $clk_flops $clk_chains] [order_strips $aclk_flops $aclk_chains]]
set chain_clock [concat [lrepeat $clk_chains clk] [lrepeat $aclk_chains aclk]]

# A chain ends on a flop whose fan-in stays in its own clock domain, so
# that scan_out never carries a crossing.
proc clean_end {chain clock} {
  if {![llength $chain]} {
    return $chain
  }
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= max(0, $last - 64)} {incr index -1} {
    set inst [lindex $chain $index]
    if {[cone_clocks [$inst findITerm D]] in [list {} [list $clock]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  utl::error FLW 943 "no flop near the end of a $clock chain has a fan-in of its own domain"
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc ports_by_name {} {
  set ports [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] $bterm
  }
  return $ports
}

proc place_near {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 500)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Drop a constant driver that no longer drives anything
proc drop_if_idle {net} {
  if {$net eq "NULL"} return
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The net that feeds the first flop of a chain from scan_in
proc scan_in_source {bterm chain_number} {
  set block [ord::get_db_block]
  set net   [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
  }

  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads]} {
    utl::error FLW 944 "scan_in\[$chain_number\] already drives logic"
  }

  set buffer [odb::dbInst_create $block $::scan_buffer "scan_in_buffer_$chain_number"]
  set source [odb::dbNet_create $block "scan_in_buffered_$chain_number"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $source
  place_near $buffer $bterm
  return $source
}

# Drive scan_out from the last flop, in place of the RTL's constant
proc drive_scan_out {bterm source chain_number} {
  set block [ord::get_db_block]
  set net   [$bterm getNet]
  set driver [net_driver $net]

  if {$driver ne "" && ![string match *dbBTerm* $driver]} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $source
      drop_if_idle $old
      return
    }
    $driver disconnect
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      set idle 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set idle 0
        }
      }
      if {$idle} {
        odb::dbInst_destroy $inst
      }
    }
  }

  set buffer [odb::dbInst_create $block $::scan_buffer "scan_out_buffer_$chain_number"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  place_near $buffer $bterm
}

set ports [ports_by_name]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-5s %6s  %s" chain clock flops "first, last"]

for {set number 0} {$number < $chains} {incr number} {
  set clock [lindex $chain_clock $number]
  set chain [clean_end [lindex $chain_list $number] $clock]

  set source [scan_in_source [dict get $ports "scan_in\[$number\]"] $number]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [output_net [$inst findITerm QN]]
  }
  drive_scan_out [dict get $ports "scan_out\[$number\]"] $source $number

  puts $report [format "%-6d %-5s %6d  %s, %s" $number $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

puts "srl scan: [llength $clk_flops] clk flops on $clk_chains chains, [llength $aclk_flops] aclk flops on $aclk_chains"
