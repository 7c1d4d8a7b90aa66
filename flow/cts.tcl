# =============================================================================
# cts.tcl : timing repair of srl once the clock tree stands
# =============================================================================

# Port budgets count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(SRL_FUNC_SDC)

# Setup with the moves that converged at placement (run 3), then hold
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp -sequence "unbuffer,sizeup,swap,vt_swap" -verbose
repair_timing_helper -hold

detailed_placement
utl::info FLW 971 "Placement violations [check_placement -verbose]."
