# Hacksaw-LSC routed repair

# Give M8 and M9 their resistance for the grid checks of this stage
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Measure the routed layout on extracted wires
flow_extract $flow(build_dir)/eco.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: setup $setup_slack ps, hold $hold_slack ps, $slew_misses slew and $cap_misses capacitance misses"

# Repair where the routed layout misses
# Global routing estimates left some long nets at the outbound registers with up to 420 ps
# of slew at the slow corner, which only repair_design mends. Setup is repaired to a margin
# of 15 ps, which sign-off's extraction took from the flow's on one port path. A slew
# margin of 20% was tried and made more faults, on the nets rerouted for its buffers.
set setup_margin 15.0
if {$setup_slack < $setup_margin || $hold_slack < 0 || $slew_misses || $cap_misses} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $flow(hold_margin)
    detailed_placement
    global_route -end_incremental

    lassign [split $flow(signal_layers) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $flow(build_dir)/reports/8_eco_drc.rpt -verbose 1
    source $flow_lib/fill.tcl
    global_connect
}
