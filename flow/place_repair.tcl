# =============================================================================
# place_repair.tcl : setup repair of srl on the placed wires
# =============================================================================

# The stock move sequence did not finish its first pass in 14 minutes
# (run 2). Sizing, pin swaps and Vt swaps converge (run 3).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp -repair_tns 100 \
  -sequence "unbuffer,sizeup,swap,vt_swap" -verbose

# Legal again after resizing
detailed_placement
optimize_mirroring
utl::info FLW 961 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
