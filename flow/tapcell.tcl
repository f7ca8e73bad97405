# Taps and end caps

# Stop the rows 2 um short of the macros, and set taps 25 um apart to keep every cell within the kit's 30 um
# of a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
