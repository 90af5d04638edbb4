# Detailed route stage

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_load 6_grt

# Fill before routing, so that the router sees the fillers
source $flow_lib/fill.tcl

# Route
lassign [split $flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow(build_dir)/reports/7_route_drc.rpt -verbose 1

# Antennas after routing
check_antennas -report_file $flow(build_dir)/reports/7_antenna.rpt

flow_extract $flow(build_dir)/7_route.spef
flow_report_timing 7_route
flow_save 7_route
