# Hacksaw-LSC 128-entry derivative select and long paths

source [file join [file dirname [info script]] .. lib setup.tcl]
set stage $::env(SELECT_STAGE)
set ::clock_tree_built [expr {$stage ni {3_place 4_repair}}]
flow_load $stage

# Take the routed wires where there are any, else estimate them
if {[file exists $flow(build_dir)/final.spef] && $stage eq "8_final"} {
    foreach corner $flow(loaded_corners) { read_spef -corner $corner $flow(build_dir)/final.spef }
    set wires "extracted"
} elseif {$stage in {6_grt 7_route 8_final}} {
    estimate_parasitics -global_routing
    set wires "global route estimate"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
puts "select: $stage, $wires, slow corner"

# Report the worst path of one group
proc group {name args} {
    set paths [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "select_paths: no path for $name" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts [format "select: %-28s %8.1f ps  %s -> %s" $name $slack $from $to]
}
proc registers {pattern} { get_cells -quiet $pattern -filter "is_sequential==true" }
proc macro_pins {pattern} { get_pins -quiet $pattern }

# The 128-way selects
group pairing_to_macros -from [registers {u_lead_port.* u_trail_port.* u_snoop.u_admit.*}] \
    -to [macro_pins {u_snoop.u_payload.*/* u_snoop.u_crc.*/* u_snoop.g_line*/*}]
group ready_pick -from [registers u_snoop.u_readout.u_ready.*]
group timeout_scan -to [registers u_snoop.u_timeout.*]
group admission_decision -to [registers u_snoop.u_admit.*]
group entry_update -to [registers u_snoop.u_entries.*]

# The long one-cycle paths
group line_to_crc_buf -from [registers u_snoop.u_readout.*] -to [get_pins u_crc_buf/data*]
group port_to_crc_lead -to [get_pins u_crc_lead/data*]
group port_to_crc_trail -to [get_pins u_crc_trail/data*]
group worst_overall
