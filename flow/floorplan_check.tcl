# =============================================================================
# floorplan_check.tcl : legal macros and connected supplies after the grid
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

# RAMs fixed, inside the core, on the grid and apart
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}

set illegal 0
foreach inst $rams {
  set box [$inst getBBox]
  set faults {}
  if {![$inst isFixed]} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $rams {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts "srl macro: [$inst getName] [join $faults {, }]"
    incr illegal
  }
}
if {$illegal} {
  utl::error FLW 951 "$illegal RAMs are placed illegally"
}

# Every supply pin on its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "srl supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 952 "$open supply pins are not connected"
}

# The grid reaches every placed cell and RAM
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
