# Global route stage

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_load 5_cts

# Route guides
set_global_routing_layer_adjustment $flow(signal_layers) $flow(grt_adjustment)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
flow_hook global_route
global_route -congestion_report_file $flow(build_dir)/reports/6_congestion.rpt -verbose

# Antennas
source $flow_lib/antenna.tcl

# Repair timing on the routed estimate
estimate_parasitics -global_routing
source $flow_lib/repair_timing.tcl
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow(build_dir)/reports/6_congestion_repaired.rpt

estimate_parasitics -global_routing
flow_report_timing 6_grt
flow_save 6_grt
