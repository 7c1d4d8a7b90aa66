# =============================================================================
# floorplan.tcl : outline of srl from its synthesized cell area
# =============================================================================

set block        [ord::get_db_block]
set utilization  [expr {$::env(SRL_CORE_UTILIZATION) / 100.0}]
set aspect       $::env(SRL_ASPECT_RATIO)
set margin       $::env(SRL_CORE_MARGIN)
set halo         $::env(SRL_MACRO_HALO)

# Cell and macro areas
set cell_area   0.0
set macro_area  0.0
set macros      0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

if {$macros != 20} {
  utl::error FLW 901 "srl holds $macros macros, the floorplan places 20"
}

# Core of the required aspect on the row and site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height  [ord::dbu_to_microns [$site getHeight]]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set core_area   [expr {$macro_area + $cell_area / $utilization}]

set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_height * $aspect / $site_width) * $site_width}]

# The outline must hold the RAM arrangement of macros.tcl.
set log_ram     [[ord::get_db] findMaster fakeram7_128x64]
set index_ram   [[ord::get_db] findMaster fakeregfile_128x64]
set ram_width   [ord::dbu_to_microns [$log_ram getWidth]]
set ram_height  [ord::dbu_to_microns [$log_ram getHeight]]
set index_width [ord::dbu_to_microns [$index_ram getWidth]]

set least_width [expr {8 * ($ram_width + 2 * $halo) + 4 * $::env(SRL_BANK_CHANNEL) \
  + 4 * $index_width + 8 * $halo + 2 * $::env(SRL_INDEX_CHANNEL)}]
set least_height [expr {2 * $ram_height + 4 * $halo}]

if {$core_width < $least_width || $core_height < $least_height} {
  utl::error FLW 902 [format "core %.1f x %.1f um cannot hold the RAMs, which need %.1f x %.1f um" \
    $core_width $core_height $least_width $least_height]
}

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Figures
puts [format "srl floorplan: cells         %10.1f um2" $cell_area]
puts [format "srl floorplan: macros, halos %10.1f um2" $macro_area]
puts [format "srl floorplan: core          %10.3f x %.3f um" $core_width $core_height]
puts [format "srl floorplan: utilization   %10.1f %%" \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
