# Hacksaw-LSC 128-entry derivative routed repair

# Give M8 and M9 their resistance for the grid checks of this stage
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Give the cut layers their resistance
# The technology LEF has none, so extraction took every via as a short, and sign-off, which
# reads the kit's cut resistances (in ohms a cut), saw slew misses that this stage did not.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Measure the routed layout on extracted wires
proc eco_measure {label} {
    flow_extract $::flow(build_dir)/eco_$label.spef
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts "eco: $label: setup $setup ps, hold $hold ps, $slew slew and $cap capacitance misses"
    list $setup $hold $slew $cap
}
proc eco_route {} {
    lassign [split $::flow(signal_layers) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $::flow(build_dir)/reports/8_eco_drc.rpt -verbose 1
}
lassign [eco_measure routed] setup_slack hold_slack slew_misses cap_misses

# Repair hold in the BIST mode too
# The flow times the functional mode, in which bist_mode holds the BIST start path off, and in
# sign-off's BIST mode bist_start missed hold into the controller by 16 ps at FF. The BIST
# constraints differ from the functional ones only in that case value.
proc repair_bist_hold {} {
    set ::sdc_mode bist
    read_sdc [file normalize constraints/hacksaw_lsc_bist.sdc]
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $::flow(hold_margin)
    flow_read_sdc
    set_propagated_clock [all_clocks]
}

# Repair where the routed layout misses
# Global routing estimates left some long nets at the outbound registers with up to 420 ps
# of slew at the slow corner, which only repair_design mends. Setup is repaired to a margin
# of 25 ps: sign-off's extraction read an input port path of the derivative 8 ps worse than
# this stage did, and missed it by 12 ps where this stage had left it 4 ps short.
set setup_margin 25.0
if {$setup_slack < $setup_margin || $hold_slack < 0 || $slew_misses || $cap_misses} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $flow(hold_margin)
    repair_bist_hold
    detailed_placement
    global_route -end_incremental
    eco_route
    lassign [eco_measure repaired] setup_slack hold_slack slew_misses cap_misses
}

# Size up the drivers that still miss
# The buffers that repair_design put in are sized for a route along their pins, and some of
# their routes come out several times longer round the SRAMs. A stronger driver of the same
# kind mends such a net without a new net to route: only the resized cells and the cells
# that legalization moves are routed again. Two rounds at most.
set stronger {
    BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx10 BUFx8 BUFx12
    INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8 INVx6 INVx8
    SDFHx1 SDFHx3 SDFHx2 SDFHx4 SDFHx3 SDFHx4
}
proc slew_drivers {} {
    with_output_to_variable report { report_check_types -max_slew -violators }
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    dict keys $drivers
}
for {set round 1} {$slew_misses && $round <= 2} {incr round} {
    set resized 0
    foreach inst [slew_drivers] {
        set master [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
        if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} $master -> kind flavour]} continue
        if {![dict exists $stronger $kind]} {
            puts "eco: $inst ($master) misses slew and has no stronger twin here"
            continue
        }
        replace_cell $inst [dict get $stronger $kind]_$flavour
        incr resized
    }
    puts "eco: round $round: $resized drivers sized up"
    if {!$resized} break
    remove_fillers
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    eco_route
    lassign [eco_measure sized_$round] setup_slack hold_slack slew_misses cap_misses
}

# Repair setup again on the extracted wires
# repair_design's buffers are placed and sized on estimated routes. Routed round the SRAMs, a
# buffer's net into a CRC block's data pin can come out long enough to slow the pin's edge, and
# the block's setup time grows with that slew: on the first layout with the second patch a lead
# data path into u_crc_lead read +4.9 ps before this stage and -16.8 ps after its repair. The
# rounds below repair setup with the extracted wires of every net that did not change, to the
# same margin. Two rounds at most.
for {set round 1} {$setup_slack < $setup_margin && $round <= 2} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $flow(hold_margin)
    repair_bist_hold
    detailed_placement
    global_route -end_incremental
    eco_route
    lassign [eco_measure setup_$round] setup_slack hold_slack slew_misses cap_misses
}

source $flow_lib/fill.tcl
global_connect
