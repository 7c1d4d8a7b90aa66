# =============================================================================
# views_sdc.tcl : constraints of each mode as timed on the routed srl
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/srl_[lindex $::env(CORNERS) 0].spef

# The committed SDC finds its reference pins on the routed tree. The
# written copy names them, so it reads without the sign-off SDC procedures.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(SRL_[string toupper $::env(VIEWS_MODE)]_SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/srl_$::env(VIEWS_MODE).sdc
