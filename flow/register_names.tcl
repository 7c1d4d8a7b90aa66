# =============================================================================
# register_names.tcl : the RTL names of widened memories' flip-flops
# =============================================================================
#
# Renames the instances that scripts/register_names.py listed (one "old new"
# pair a line, Verilog names without escapes) in the current block. The
# names of a memory swap among themselves (slot_tag[1][0] becomes
# slot_tag[4][0] while slot_tag[0][4] becomes slot_tag[1][0]), so every
# instance first takes a name of its own and then its new one. A name of
# the list that is not in the block stops the session. The block keeps a
# property once renamed, so a later stage that applies the same list (the
# ECO, on a layout from before this step) leaves it alone.

# The database keeps the brackets of a flattened name escaped.
proc srl_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc srl_register_names {block map_file} {
  if {[odb::dbBoolProperty_find $block srl_register_names] ne "NULL"} {
    utl::info FLW 964 "Register names: the block has its RTL names already."
    return
  }
  if {![file readable $map_file]} {
    utl::error FLW 960 "Register names: map $map_file can't be read"
  }
  set pairs {}
  set fh [open $map_file r]
  while {[gets $fh line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
      utl::error FLW 961 "Register names: line '$line' of $map_file is not a pair of names"
    }
    lassign $line old new
    set inst [$block findInst [srl_db_name $old]]
    if {$inst eq "NULL"} {
      utl::error FLW 962 "Register names: instance $old of $map_file is not in the block"
    }
    lappend pairs $inst $new
  }
  close $fh
  set n 0
  foreach {inst new} $pairs {
    $inst rename "srl_register_names_[incr n]"
  }
  foreach {inst new} $pairs {
    $inst rename [srl_db_name $new]
  }
  odb::dbBoolProperty_create $block srl_register_names 1
  utl::info FLW 963 "Register names: [expr {[llength $pairs] / 2}] instances renamed from $map_file."
}
