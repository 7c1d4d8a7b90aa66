# =============================================================================
# views_timing.tcl : Liberty timing model of srl for one corner
# =============================================================================

# The session loads one corner alone. With several loaded, the fast view
# took the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 991 "the timing view is written with one corner loaded, not $::env(CORNERS)"
}
# read_liberty.tcl unsets its own loop variable 'corner', so the name differs
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/srl_$view_corner.spef

set ::clock_tree_built 1
set ::env(SRL_VIEWS) 1
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(SRL_FUNC_SDC)
read_spef $::env(VIEWS_DIR)/srl_$view_corner.spef

# The model's constraints, kept beside the log. write_timing_model puts port
# delays, loads and derates aside, but would count a port driver into
# every arc, so a driver or load here stops the view.
set model_sdc $::env(LOG_DIR)/views_timing_$view_corner.sdc
write_sdc -no_timestamp $model_sdc
set file [open $model_sdc]
set constraints [read $file]
close $file
if {[regexp -line {^set_(driving_cell|drive|load)\M.*$} $constraints line]} {
  utl::error FLW 992 "the timing view's constraints hold a port driver or load: $line"
}

write_timing_model -library_name srl_$view_corner -cell_name srl $::env(VIEWS_DIR)/srl_$view_corner.lib
