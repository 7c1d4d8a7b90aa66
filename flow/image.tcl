# =============================================================================
# image.tcl : picture of the placed srl
# =============================================================================

read_db $::env(IMAGE_DB)

# Cells and RAMs, without the grid
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
