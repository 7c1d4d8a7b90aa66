# =============================================================================
# views_parasitics.tcl : SPEF of the routed srl for each corner
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit has one set of extraction rules, so the SPEF of every corner
# holds the same resistance and capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

foreach corner $::env(CORNERS) {
  write_spef $::env(VIEWS_DIR)/srl_$corner.spef
}
