# Hacksaw-LSC routed repair

# Give M8 and M9 their resistance for the grid checks of this stage
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Repair on extracted wires only where the routed layout misses setup or hold at either corner
flow_extract $flow(build_dir)/eco.spef
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts "eco: setup [sta::time_sta_ui $setup_slack] ps, hold [sta::time_sta_ui $hold_slack] ps"
if {$setup_slack < 0 || $hold_slack < 0} {
    source $flow_lib/eco_repair.tcl
}
