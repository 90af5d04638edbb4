# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
flow_load 4_repair

# Clock tree, with the design's settings and its macro clock pins
set cts_options [list -buf_list $flow(cts_buffers) -root_buf $flow(cts_root_buffer) \
  -sink_clustering_enable -max_skew $flow(cts_max_skew)]
flow_hook clock
clock_tree_synthesis {*}$cts_options
flow_hook clock_after
set_propagated_clock [all_clocks]

# Read the constraints again so that port budgets follow the tree
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
source $flow_lib/repair_timing.tcl

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $flow(build_dir)/reports/5_cts.skew.rpt
flow_report_timing 5_cts
flow_save 5_cts
