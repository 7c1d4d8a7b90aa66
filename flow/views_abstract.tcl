# =============================================================================
# views_abstract.tcl : LEF abstract of srl
# =============================================================================

read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/srl.lef
