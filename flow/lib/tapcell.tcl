# Tap and end cells

tapcell -distance $flow(tap_distance) \
  -tapcell_master [flow_cell TAPCELL] \
  -endcap_master [flow_cell TAPCELL] \
  -halo_width_x [lindex $flow(tap_halo) 0] \
  -halo_width_y [lindex $flow(tap_halo) 1]
