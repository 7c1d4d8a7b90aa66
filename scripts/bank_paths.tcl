# =============================================================================
# bank_paths.tcl : worst paths from each log bank to the load response
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow routed_session.tcl]

# One corner a session: setup at the slow corner, hold at the fast one
if {[llength $::env(CORNERS)] != 1} {
  puts "FAIL inputs: one corner a session, not $::env(CORNERS)"
  exit 1
}
set corner $::env(CORNERS)
switch $corner {
  slow    { set delay max; set check setup }
  fast    { set delay min; set check hold }
  default { puts "FAIL inputs: no check for the $corner corner"; exit 1 }
}

proc worst_path {args} {
  set paths [find_timing_paths -path_delay $::delay -group_path_count 1 -corner $::corner {*}$args]
  if {![llength $paths]} {
    return [list "" "-"]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc data_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
}

# -----------------------------------------------------------------------------
# Registers along the response
# -----------------------------------------------------------------------------

# The response registers drive ld0_rsp_* and ld1_rsp_*. The lane registers
# of cycle 6 feed their data pins, and scan pins are left out.
set response_ports     [get_ports {ld0_rsp_* ld1_rsp_*}]
set response_registers [get_fanin -to $response_ports -startpoints_only -only_cells -flat]
set lane_registers     [get_fanin -to [data_pins $response_registers] -startpoints_only -only_cells -flat]

if {![llength $response_registers] || ![llength $lane_registers]} {
  puts "FAIL registers: no response or lane registers found"
  exit 1
}

# Stages after the banks, shared by all eight
set failures 0
lassign [worst_path -from $lane_registers -to [data_pins $response_registers]] answer_slack answer_end
lassign [worst_path -from $response_registers -to $response_ports] output_slack output_end
foreach stage {answer output} {
  if {[set ${stage}_slack] eq ""} {
    puts "FAIL $stage: no $check path"
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# The flat netlist keeps the hierarchy in escaped names, gen_bank\[3\].u_bank.
# and so on, which get_cells patterns do not match: names are compared
# with their escapes taken out.
# The selftest's bad input (REPORT_MUTATION=lost_bank): bank 5's RAMs are
# renamed out of their bank, which must fail on bank5.
if {[info exists ::env(REPORT_MUTATION)] && $::env(REPORT_MUTATION) eq "lost_bank"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "gen_bank\[5\].u_bank." [string map {\\ ""} [$inst getName]]] == 0 && [[$inst getMaster] isBlock]} {
      $inst rename "selftest_ram_[$inst getId]"
    }
  }
}

set all_rams      [get_cells * -filter "ref_name == fakeram7_128x64"]
set all_registers [get_cells * -filter "ref_name =~ SDF*"]

proc bank_cells {bank cells} {
  set prefix "gen_bank\[$bank\].u_bank."
  set found {}
  foreach cell $cells {
    if {[string first $prefix [string map {\\ ""} [get_full_name $cell]]] == 0} {
      lappend found $cell
    }
  }
  return $found
}

set rows {}
for {set bank 0} {$bank < 8} {incr bank} {
  set rams      [bank_cells $bank $all_rams]
  set registers [bank_cells $bank $all_registers]
  if {[llength $rams] != 2 || ![llength $registers]} {
    puts "FAIL bank$bank: [llength $rams] RAMs and [llength $registers] registers found"
    incr failures
    continue
  }

  # RAM read into the bank's result registers, then the return into the lanes
  lassign [worst_path -from $rams] read_slack read_end
  lassign [worst_path -from $registers -to [data_pins $lane_registers]] return_slack return_end
  if {$read_slack eq "" || $return_slack eq ""} {
    puts "FAIL bank$bank: no $check path through the read or the return"
    incr failures
    continue
  }

  set worst_stage ""
  foreach stage {read return answer output} {
    set slack [set ${stage}_slack]
    if {$slack ne "" && ($worst_stage eq "" || $slack < $worst_slack)} {
      set worst_stage $stage
      set worst_slack $slack
    }
  }
  lappend rows [list $bank $read_slack $read_end $return_slack $return_end $worst_slack $worst_stage]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

proc slack_text {slack} {
  return [expr {$slack eq "" ? "-" : [format "%.1f" $slack]}]
}

set spef [lmap {name path} $::routed_spef {file tail $path}]
puts ""
puts "Worst $check slack (ps) from each log bank to the load response, $corner corner, parasitics [lsort -unique $spef]"
puts ""
puts [format "%-4s  %8s  %8s  %8s  %8s  %8s  %-6s  %s" bank read return answer output worst stage "read endpoint; return endpoint"]
foreach row $rows {
  lassign $row bank read_slack read_end return_slack return_end worst_slack worst_stage
  puts [format "%-4d  %8s  %8s  %8s  %8s  %8s  %-6s  %s; %s" $bank [slack_text $read_slack] [slack_text $return_slack] \
    [slack_text $answer_slack] [slack_text $output_slack] [slack_text $worst_slack] $worst_stage $read_end $return_end]
}
puts ""
puts "answer: lane registers to the response registers, worst endpoint $answer_end"
puts "output: response registers to ld0_rsp_* and ld1_rsp_*, worst endpoint $output_end"

if {$failures} {
  exit 1
}
