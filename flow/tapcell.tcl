# Rows, keep-outs and taps

# Keep rows 1 um clear of every macro edge, so that the router can leave the pins and the rails end clear of the macro
set keepout_x 1.0
set keepout_y 1.08

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keepout_x \
  -halo_width_y $keepout_y
