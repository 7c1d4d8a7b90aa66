# =============================================================================
# pins.tcl : port sides of srl by interface prefix
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set halo  $::env(SRL_MACRO_HALO)

# -----------------------------------------------------------------------------
# Spine and bank band from the placed RAMs
# -----------------------------------------------------------------------------

# North and south pins stand over the spine, between banks 3 and 4. West
# and east pins stand above the bank columns, which fill the south edge.
set spine_left   [ord::dbu_to_microns [$core xMin]]
set spine_right  [ord::dbu_to_microns [$core xMax]]
set band_bottom  [ord::dbu_to_microns [$core yMin]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  set box [$inst getBBox]

  if {$bank == 3} {
    set spine_left [expr {max($spine_left, [ord::dbu_to_microns [$box xMax]] + $halo)}]
  }
  if {$bank == 4} {
    set spine_right [expr {min($spine_right, [ord::dbu_to_microns [$box xMin]] - $halo)}]
  }
  set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]] + $halo)}]
}

set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

# -----------------------------------------------------------------------------
# Ports by prefix
# -----------------------------------------------------------------------------

set sides {
  north {ret* ld*}
  south {drn*}
  west  {ckpt* rwd* perr*}
  east  {s_axi_* clk aclk rst_n aresetn scan_*}
}

set regions [dict create \
  north [format "top:%.2f-%.2f"    $spine_left  $spine_right] \
  south [format "bottom:%.2f-%.2f" $spine_left  $spine_right] \
  west  [format "left:%.2f-%.2f"   $band_bottom $die_top] \
  east  [format "right:%.2f-%.2f"  $band_bottom $die_top]]

set placed [dict create]
dict for {side patterns} $sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[dict exists $placed $name]} {
          utl::error FLW 921 "port $name matches two sides"
        }
        dict set placed $name $side
        lappend names $name
        break
      }
    }
  }

  set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
  puts "srl pins: [llength $names] on the $side side, [dict get $regions $side]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 922 "port [$bterm getName] has no side"
  }
}
