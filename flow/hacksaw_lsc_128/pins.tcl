# Hacksaw-LSC pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Collect ports by name, bits in index order
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} { lappend found $name }
        }
        if {![llength $found]} { error "pins.tcl: no port matches $pattern" }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Spread ports evenly along one edge
# Positions run from 'from' to 'to' along the edge. Neighbours alternate between the
# layers given, which doubles the pitch on each.
proc spread {names edge from to layers} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            east  { set location [list $die_width $along] }
            west  { set location [list 0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "pins: %4d on the %s edge from %.1f to %.1f um" $count $edge $from $to]
}

# Find the ordered macro columns
# The copy's REQ and DAT bits are spread over the columns that hold them. The RSP bits and
# the controls follow east of them, towards the snoop table and the credit logic of the
# outbound port.
set ordered_west $die_width
set ordered_east 0
foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    if {[string match *snoop* [$inst getName]]} continue
    set box [$inst getBBox]
    set ordered_west [expr {min($ordered_west, double([$box xMin]) / $dbu)}]
    set ordered_east [expr {max($ordered_east, double([$box xMax]) / $dbu)}]
}
set copy_east [expr {0.6 * $die_width}]
set vertical {M5 M7}
set horizontal {M4 M6}

# Place the leading copy on the north edge and the trailing copy on the south edge
foreach {copy edge} {lead north trail south} {
    spread [ports "${copy}_req_flit\\\[*" "${copy}_dat_flit\\\[*"] $edge $ordered_west $ordered_east $vertical
    spread [ports "${copy}_rsp_flit\\\[*" ${copy}_*_flitv ${copy}_linkactivereq ${copy}_linkactiveack \
                ${copy}_*_lcrdv] \
        $edge [expr {$ordered_east + 1.0}] [expr {$copy_east - 1.0}] $vertical
}

# Place the fill bus in the east 40%
# Each bit of fill_in stands straight above its bit of fill_out.
spread [ports fill_in*] north [expr {$copy_east + 1.0}] [expr {$die_width - 2.0}] $vertical
spread [ports fill_out*] south [expr {$copy_east + 1.0}] [expr {$die_width - 2.0}] $vertical

# Place the outbound port on the east edge, controls at the south end
# The outbound credits feed the pool that the trailing copy's credits come from, so their
# pins stand nearest the trailing copy's controls.
spread [ports "out_req_flit\\\[*" "out_rsp_flit\\\[*" "out_dat_flit\\\[*" out_*_flitv out_linkactivereq out_linkactiveack \
            out_*_lcrdv] \
    east [expr {$die_height - 2.0}] 2.0 $horizontal

# Place AHB, clocks, resets, test, BIST and fault on the west edge
# They stand in the band between the two CRC blocks, where the AHB, BIST and fault logic
# is: the AHB pins north, then the clocks and resets, then test, BIST and fault.
spread [ports ahb_h* hclk hresetn] west [expr {0.66 * $die_height}] [expr {0.42 * $die_height}] {M4}
spread [ports clk rst_n] west [expr {0.41 * $die_height}] [expr {0.38 * $die_height}] {M4}
spread [ports test_mode scan_en bist_mode bist_start bist_done bist_fail fault] \
    west [expr {0.37 * $die_height}] [expr {0.33 * $die_height}] {M4}

# Place the scan ports along the whole west edge on M6
# The last chain (hclk) takes the north end, and the clk chains follow north to south in
# the order of the bands that the stitching gives them.
set hclk_chain [expr {[llength [ports "scan_in\\\[*"]] - 1}]
set scan_pins [list "scan_in\[$hclk_chain\]" "scan_out\[$hclk_chain\]"]
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $scan_pins west [expr {$die_height - 1.0}] 1.0 {M6}
