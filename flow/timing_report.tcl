# =============================================================================
# timing_report.tcl : placed timing of srl in one mode
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)

# The mode as sign-off reads it, with scan_en held by case analysis
set mode $::env(TIMING_MODE)
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SRL_[string toupper $mode]_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

puts "srl timing: mode $mode, [file tail $::env(TIMING_DB)]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr fast_cells
  }
}
puts [format "srl cells: %d, SLVT %d (%.1f %%)" $cells $fast_cells [expr {100.0 * $fast_cells / max($cells, 1)}]]
report_design_area

# -----------------------------------------------------------------------------
# Failing paths by register group
# -----------------------------------------------------------------------------

# Bits and array indices fold into one group, so that a bus shows once.
proc group_name {pin} {
  set name [get_full_name $pin]
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {/[A-Z]+$} $name {} name
  regsub {\$_[A-Z_]+_$} $name {} name
  return $name
}

set worst  [dict create]
set counts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0] {
  set key "[group_name [get_property $path startpoint]] -> [group_name [get_property $path endpoint]]"
  set slack [get_property $path slack]
  dict incr counts $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}

set report [open $::env(REPORTS_DIR)/timing_paths_$mode.tsv w]
puts $report "slack_ps\tendpoints\tpath"
set rows {}
dict for {key slack} $worst {
  lappend rows [list $slack [dict get $counts $key] $key]
}
foreach row [lsort -real -index 0 $rows] {
  puts $report [format "%.1f\t%d\t%s" {*}$row]
}
close $report
puts "srl timing: [dict size $worst] failing path groups in timing_paths_$mode.tsv"

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
