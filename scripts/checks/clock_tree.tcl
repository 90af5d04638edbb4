# Utilization, clock insertion delay and skew of the top

set corner $::env(CHECKS_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "clock: [file tail $::env(CHECKS_DEF)] at the $corner corner"

# Read the layout and the corner's libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECKS_MACRO_LEFS) {
    read_lef $lef
}
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $::env(CHECKS_CRC_VIEWS)/lsc_crc_$corner.lib
read_def $::env(CHECKS_DEF)

# Measure utilization over the core
# Fill, decap and tap cells are left out of the cells. The macros are the SRAMs and the
# lsc_crc copies.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || $macros != 25} {
    puts "clock: FAIL, $cells cells and $macros macros found, 22 SRAMs and 3 lsc_crc expected"
    exit 1
}
puts [format "RESULT utilization core_um2 %.0f cells %d cell_um2 %.0f macros %d macro_um2 %.0f cells_pct %.1f total_pct %.1f" \
    $core_area $cells $cell_area $macros $macro_area [expr {100 * $cell_area / $core_area}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Time the trees with the functional clocks
set ::clock_tree_built 1
read_sdc constraints/hacksaw_lsc_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(CHECKS_SPEF) eq "none"} {
    puts "clock: note: no extraction, wires estimated from the placement"
    estimate_parasitics -placement
} else {
    if {![file readable $::env(CHECKS_SPEF)]} {
        puts "clock: FAIL, no parasitics $::env(CHECKS_SPEF)"
        exit 1
    }
    read_spef $::env(CHECKS_SPEF)
}

# Collect the clock pins of each kind of sink
proc sink_groups {clock} {
    set registers [all_registers -clock [get_clocks $clock] -clock_pins]
    set srams {}
    set partitions {}
    foreach cell [get_cells -filter "ref_name =~ fakeregfile_*"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in {rclk wclk}} { lappend srams $pin }
        }
    }
    foreach cell [get_cells -filter "ref_name == lsc_crc"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "clk"} { lappend partitions $pin }
        }
    }
    list registers $registers srams $srams partitions $partitions
}

# Report the late arrival of the rising edge at each sink as its insertion delay
proc report_latency {clock group pins} {
    set clock_object [get_clocks $clock]
    set values {}
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [get_property $clocks name] $clock] < 0} continue
        lappend values [get_property $pin arrival_max_rise]
    }
    if {![llength $values]} { return {} }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "RESULT latency %s %s sinks %d min_ps %.1f mean_ps %.1f max_ps %.1f spread_ps %.1f" $clock $group \
        [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    return $values
}

foreach clock {clk hclk} {
    set all {}
    dict for {group pins} [sink_groups $clock] {
        lappend all {*}[report_latency $clock $group $pins]
    }
    if {![llength $all]} {
        puts "clock: FAIL, no sink of $clock was timed"
        exit 1
    }
    set sorted [lsort -real $all]
    puts [format "RESULT latency %s all sinks %d min_ps %.1f mean_ps %.1f max_ps %.1f spread_ps %.1f" $clock \
        [llength $all] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Report the path-based skew of the timing engine beside the spreads
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "clock: done"
