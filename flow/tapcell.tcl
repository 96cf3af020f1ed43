lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -distance 14 \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width 14
