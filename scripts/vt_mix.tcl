# =============================================================================
# vt_mix.tcl : threshold voltage mix of the cells of srl
# =============================================================================

# The specification's limit on SLVT cells, in percent of all cells
set limit 25.0

if {![info exists ::env(VT_DB)] || ![file readable $::env(VT_DB)]} {
  puts "FAIL inputs: VT_DB is not set or cannot be read"
  exit 1
}
read_db $::env(VT_DB)
set block [ord::get_db_block]

# The database as the flow wrote it, or with one planted fault
set mutation [expr {[info exists ::env(VT_MUTATION)] ? $::env(VT_MUTATION) : ""}]

# Fill, decap and taps carry no logic and are left out, RAMs too.
proc is_counted {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

if {$mutation eq "slvt"} {
  # Every third counted cell to its SLVT twin, which breaks the limit
  set db [ord::get_db]
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_counted $master]} continue
    if {[incr index] % 3} continue
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {_ASAP7_75t_SL} twin
    set twin_master [$db findMaster $twin]
    if {$twin_master ne "NULL"} {
      $inst swapMaster $twin_master
    }
  }
} elseif {$mutation ne ""} {
  puts "FAIL inputs: unknown mutation $mutation"
  exit 1
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_counted $master]} continue
  incr total
  switch -regexp -matchvar match -- [$master getName] {
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default          { dict incr counts other }
  }
}

if {!$total} {
  puts "FAIL cells: no standard cell in $::env(VT_DB)"
  exit 1
}

puts "Threshold voltage mix of [file tail $::env(VT_DB)], $total cells without fill, decap, taps and RAMs"
puts ""
puts [format "%-6s  %8s  %7s" flavour cells share]
dict for {flavour count} $counts {
  puts [format "%-6s  %8d  %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts ""

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit || [dict get $counts other]} {
  puts [format "FAIL vt_mix: SLVT %.1f %% of cells, limit %.0f %%, %d cells of no known flavour" \
    $share $limit [dict get $counts other]]
  exit 1
}
puts [format "PASS vt_mix: SLVT %.1f %% of cells, limit %.0f %%" $share $limit]
