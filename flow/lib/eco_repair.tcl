# Timing repair on the routed database

# Open the routes around the cells that change
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $flow(setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
global_route -end_incremental

# Route the changed nets, then fill again
lassign [split $flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow(build_dir)/reports/8_eco_drc.rpt -verbose 1
source $flow_lib/fill.tcl
