# =============================================================================
# global_place.tcl : keep-out cells ahead of global placement
# =============================================================================
#
# Sourced before global placement (PRE_GLOBAL_PLACE_TCL). The keep-out
# cells of SRL_PLACE_SPOTS (place_spots.tcl) go in here and come out again
# in the stage's last hook (scan_stitch.tcl), so that the placed database
# holds none of them.

source [file join [file dirname [info script]] place_spots.tcl]
srl_place_spots_add
