# Taps and end caps

# Rows stop two microns short of the macros; 25 um between taps keeps every cell within the kit's 30 um of a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
