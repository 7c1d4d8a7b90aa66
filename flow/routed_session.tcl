# =============================================================================
# routed_session.tcl : routed srl with parasitics and its functional SDC
# =============================================================================

# ROUTED_DB names the database and ROUTED_SPEF pairs each corner with its
# parasitics. A missing file stops the caller with FAIL.
foreach name {ROUTED_DB ROUTED_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}

set ::routed_spef $::env(ROUTED_SPEF)
foreach path [concat $::env(ROUTED_DB) [dict values $::routed_spef]] {
  if {![file readable $path]} {
    puts "FAIL inputs: $path cannot be read"
    exit 1
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DB)

foreach corner $::env(CORNERS) {
  if {![dict exists $::routed_spef $corner]} {
    puts "FAIL inputs: no parasitics for the $corner corner"
    exit 1
  }
}

# Only the corners of this session: a single-corner session has no other.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [dict get $::routed_spef $corner]
  }
}

# The SDC finds the mean clock arrival from the parasitics, and its loads
# are timed right only once the parasitics are read after it.
read_parasitics
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(SRL_FUNC_SDC)
read_parasitics
