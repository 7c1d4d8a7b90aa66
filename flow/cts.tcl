# =============================================================================
# cts.tcl : timing repair of srl once the clock tree stands
# =============================================================================

# Port budgets count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(SRL_FUNC_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
