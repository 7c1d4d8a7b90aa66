# =============================================================================
# scan_swap.tcl : scan flops in place of the plain flops of srl
# =============================================================================

set db     [ord::get_db]
set block  [ord::get_db_block]

# First the RTL names of the widened memories' flip-flops, from the list
# that the flow wrote with the renamed netlist (flow.mk, 1_3_names.v)
source [file join [file dirname [info script]] register_names.tcl]
srl_register_names $block $::env(RESULTS_DIR)/register_names.txt

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SDFH has only QN, like DFFHQN, so a chain inverts at every stage. DFFHQx4
# has no scan twin and is kept out of synthesis.
set swapped  0
set kept     {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue

  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    if {![string match ICG* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 931 "no scan flop SDFHx${drive}_ASAP7_75t_${flavor} for [$inst getName]"
  }

  # The scan flop has more pins, so it takes the place and name of the
  # plain one instead of a master swap.
  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Only clock gates may stay unscanned.
if {[llength $kept]} {
  foreach name [lrange $kept 0 19] {
    puts "srl scan: not scannable $name"
  }
  utl::error FLW 933 "[llength $kept] registers have no scan flop"
}

puts "srl scan: $swapped flops swapped to scan flops"
