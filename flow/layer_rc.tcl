# =============================================================================
# layer_rc.tcl : resistance of the M8 and M9 grid layers
# =============================================================================

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
