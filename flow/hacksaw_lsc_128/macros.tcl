# Hacksaw-LSC macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height 0.27
set site_width 0.054

# Find the macros by master and instance name
# The ordered path holds the REQ FIFO and then the DAT FIFO in bit order; the snoop table
# holds the payload and CRC macros and the eight line-buffer macros.
set req_macros {}
set dat_macros {}
set table_macros {}
set line_macros {}
set crc_blocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match lsc_crc $master]} {
        dict set crc_blocks $name $inst
    } elseif {[string match fakeregfile_* $master]} {
        if {[string match *snoop* $name]} {
            if {[string match *line* $name]} { lappend line_macros $inst } else { lappend table_macros $inst }
        } elseif {[string match *req* $name]} {
            lappend req_macros $inst
        } else {
            lappend dat_macros $inst
        }
    }
}
proc by_name {insts} {
    set named {}
    foreach inst $insts {
        lappend named [list [string map {\\ ""} [$inst getName]] $inst]
    }
    lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}
set ordered_macros [concat [by_name $req_macros] [by_name $dat_macros]]
set line_macros [by_name $line_macros]
set table_macros [by_name $table_macros]
puts "macros: [llength $ordered_macros] ordered, [llength $line_macros] line buffer,\
      [llength $table_macros] table, [dict size $crc_blocks] CRC blocks"
if {[llength $ordered_macros] != 12 || [llength $line_macros] != 8 || [llength $table_macros] != 2} {
    error "macros.tcl: expected 12 ordered, 8 line-buffer and 2 table macros"
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# Put a block's pins on the M5 tracks
# lsc_crc's pins are 24 nm wide on M5 and stand on the tracks (12 nm + k x 48 nm) when the
# block's x is a multiple of 48 nm.
set track_pitch 0.048
proc on_track {x} {
    global track_pitch
    expr {round($x / $track_pitch) * $track_pitch}
}
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Place one column of mirrored pairs
# The kit's macros have every signal pin on their west edge (M4). The west macro of each
# pair is mirrored, so that both pin edges face the channel between them. Columns and the
# pairs of a row stand 2.16 um apart, two row halos, so that no row of cells lies in a gap
# that holds no pins: a cell there reached anything east or west of it only on M6 over an
# SRAM.
set channel 9.18
set column_gap 2.16
set stack_gap 2.16
proc place_column {macros x y {gap ""}} {
    global channel stack_gap core_x core_y row_height site_width
    if {$gap eq ""} { set gap $stack_gap }
    lassign [macro_size [lindex $macros 0]] width height
    set pairs [expr {[llength $macros] / 2}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        # the first pair of the list stands at the north end of the column
        set pair_y [expr {$y + ($pairs - 1 - $pair) * ($height + $gap)}]
        set pair_y [expr {$core_y + [snap [expr {$pair_y - $core_y}] $row_height]}]
        set west [lindex $macros [expr {2 * $pair}]]
        set east [lindex $macros [expr {2 * $pair + 1}]]
        set east_x [expr {$core_x + [snap [expr {$x + $width + $channel - $core_x}] $site_width]}]
        place_macro -macro_name [$west getName] -location [list $x $pair_y] -orientation MY
        place_macro -macro_name [$east getName] -location [list $east_x $pair_y] -orientation R0
    }
    expr {$x + 2 * $width + $channel}
}

# Place the ordered pairs in the centre
# Three columns of two pairs stand between the leading registers at the north edge and
# the trailing registers at the south edge, centred in the core's height. West of them a
# strip as wide as a CRC block holds u_crc_lead, u_crc_trail and, between them, the AHB,
# BIST and fault logic. The CRC blocks close M1 to M5 over their whole area, while over
# the SRAMs only M1 to M4 are closed; where a block and an SRAM column shared an x, only
# M6 was left to run east to west and global routing failed, so no column shares an x
# with u_crc_lead or u_crc_trail.
lassign [macro_size [lindex $ordered_macros 0]] ordered_width ordered_height
lassign [macro_size [dict get $crc_blocks u_crc_lead]] crc_width crc_height
set crc_gap 2.16
set west_strip [expr {$crc_width + 2 * $crc_gap}]
set ordered_span [expr {2 * $ordered_height + $stack_gap}]
set ordered_y [expr {$core_y + [snap [expr {[[$block getCoreArea] dy] / $dbu / 2.0 - $ordered_span / 2}] $row_height]}]
set x [expr {$core_x + $west_strip}]
for {set column 0} {$column < 3} {incr column} {
    set x [place_column [lrange $ordered_macros [expr {4 * $column}] [expr {4 * $column + 3}]] $x $ordered_y]
    set ordered_east $x
    set x [expr {$x + $column_gap}]
}

# Place the snoop pairs in rows along the north and south edges
# The ordered flits leave the columns eastwards for the outbound port, and over an SRAM
# only M6 runs east to west. The band east of the ordered columns therefore holds no
# SRAM: the line buffer stands in one row of four pairs along the south edge, and the
# payload and CRC pair in the north row beside u_crc_buf, both inside the fill-bus
# fences. The pairs of a row stand a stack gap apart, which leaves no row for cells
# between them, and the row ends at u_crc_buf's east edge.
proc place_row {macros x y gap} {
    global channel core_x core_y row_height site_width
    lassign [macro_size [lindex $macros 0]] width height
    set y [expr {$core_y + [snap [expr {$y - $core_y}] $row_height]}]
    foreach {west east} $macros {
        set x [expr {$core_x + [snap [expr {$x - $core_x}] $site_width]}]
        set east_x [expr {$core_x + [snap [expr {$x + $width + $channel - $core_x}] $site_width]}]
        place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
        place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
        set x [expr {$x + 2 * $width + $channel + $gap}]
    }
    return $x
}
proc row_width {macros gap} {
    global channel
    lassign [macro_size [lindex $macros 0]] width height
    set pairs [expr {[llength $macros] / 2}]
    expr {$pairs * (2 * $width + $channel) + ($pairs - 1) * $gap}
}
lassign [macro_size [lindex $line_macros 0]] line_width line_height
set core_east [expr {double([$core xMax]) / $dbu}]
set pin_lane 5.4
set snoop_east [expr {$core_east - $pin_lane}]
set fill_depth 3.24
set row_margin 1.08
set south_row_y [expr {$core_y + $fill_depth + $row_margin}]
set north_row_top [expr {$core_top - $fill_depth - $row_margin}]
place_row $line_macros [expr {$snoop_east - [row_width $line_macros $stack_gap]}] $south_row_y $stack_gap
place_row $table_macros [expr {$snoop_east - $crc_width - $column_gap - [row_width $table_macros $stack_gap]}] \
    [expr {$north_row_top - $line_height}] $stack_gap

# Place the CRC blocks
# Each block's data pins line one long edge, which faces open ground on the side of its
# data source: u_crc_lead faces north, towards the leading registers, u_crc_trail south,
# towards the trailing registers, and u_crc_buf south, across the band towards the line
# buffer's read registers. The west blocks stand 20 um in from the core's edges, so that
# their 512 data wires come in over a band of that height.
proc place_crc {name x y orientation} {
    global crc_blocks core_y row_height
    if {![dict exists $crc_blocks $name]} { error "macros.tcl: no instance $name" }
    set x [on_track $x]
    set y [expr {$core_y + [snap [expr {$y - $core_y}] $row_height]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
# u_crc_lead and u_crc_trail stand flush with the core's west edge, which leaves two gaps
# (4.32 um) between each of them and the first FIFO column. The nets between the north and south
# bands and the strip between the two blocks pass there, round the blocks' east corners: with
# one gap and the netlist of the second functional ECO, global routing asked up to 138% of the
# tracks near u_crc_lead's south-east corner and failed.
set crc_x $core_x
set crc_band 20.0
place_crc u_crc_lead $crc_x [expr {$core_top - $crc_band - $crc_height}] R0
place_crc u_crc_trail $crc_x [expr {$core_y + $crc_band}] MX
place_crc u_crc_buf [expr {$snoop_east - $crc_width}] [expr {$north_row_top - $crc_height}] MX

# Fix the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Limit the density in the pin channels
# Each channel holds the read-data registers, collars and compare of its pair; a cap on
# the density keeps tracks free for the pins. The cap stops short of the row ends, where
# the end caps stand.
set channel_density 70
set halo_x [expr {[lindex $flow(tap_halo) 0] + 0.54}]
foreach inst [concat $ordered_macros $line_macros $table_macros] {
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set x1 [expr {double([$box xMax]) / $dbu + $halo_x}]
    set x2 [expr {$x1 + $channel - 2 * $halo_x}]
    create_blockage -region [list $x1 [expr {double([$box yMin]) / $dbu}] $x2 [expr {double([$box yMax]) / $dbu}]] \
        -max_density $channel_density
}

# Keep the fill bus stages at the north and south edges
# The first stage samples fill_in at the north edge and the second drives fill_out at the
# south edge, each in a fence along the east 40% of its edge. The cells found are the
# registers next to the ports and any inverter between a register and fill_out.
proc fence {name x1 y1 x2 y2 insts {type EXCLUSIVE}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts "macros: fence $name holds [llength $insts] cells"
}
proc is_sequential {inst} {
    string match {*DF*} [[$inst getMaster] getName]
}
proc port_registers {pattern direction} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set cells {}
        if {$direction eq "input"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_sequential [$iterm getInst]]} { lappend cells [$iterm getInst] }
            }
        } else {
            # walk back from the port through at most one inverter or buffer
            foreach step {1 2} {
                set driver ""
                foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
                if {$driver eq ""} break
                lappend cells $driver
                if {[is_sequential $driver]} break
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal]} { set net [$iterm getNet] }
                }
            }
        }
        foreach cell $cells { dict set found [$cell getName] $cell }
    }
    dict values $found
}
set die [$block getDieArea]
set fill_west [expr {0.6 * [$die dx] / $dbu}]
fence fill_north $fill_west [expr {$core_top - $fill_depth}] $core_east $core_top \
    [port_registers fill_in* input]
fence fill_south $fill_west $core_y $core_east [expr {$core_y + $fill_depth}] \
    [port_registers fill_out* output]

# Keep the ready list beside the readout
# At 128 entries the list of ready entries holds 128 slots of 9 bits and 128 clock gates, and
# talks only to the admission stage and the readout in the band east of the FIFO columns. Left
# to itself the placer put it in the open ground north of u_crc_lead, where the lead port's
# data run in to that block, and the lead data paths to u_crc_lead missed by up to 82 ps after
# routing. It goes in a fence in the band, with the logic that feeds only its flops.
proc feeding_cone {insts rounds} {
    set members {}
    foreach inst $insts { dict set members [$inst getName] 1 }
    for {set round 0} {$round < $rounds} {incr round} {
        set added {}
        foreach name [dict keys $members] {
            set inst [[ord::get_db_block] findInst $name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    if {[dict exists $members [$source getName]] || [is_sequential $source]} continue
                    if {[[$source getMaster] isBlock]} continue
                    set inside 1
                    foreach output [$source getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        foreach sink [[$output getNet] getITerms] {
                            if {[$sink isInputSignal] && ![dict exists $members [[$sink getInst] getName]]} { set inside 0 }
                        }
                    }
                    if {$inside} { dict set added [$source getName] $source }
                }
            }
        }
        if {![dict size $added]} break
        dict for {name inst} $added { dict set members $name 1 }
    }
    lmap name [dict keys $members] { [ord::get_db_block] findInst $name }
}
proc cells_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}
proc cells_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}
set band_west [expr {$ordered_east + $column_gap}]
set band_south [expr {$south_row_y + $line_height}]
set band_north [expr {$north_row_top - $line_height}]
set fence_density 0.5
set cells [feeding_cone [cells_named u_snoop.u_readout.u_ready.*] 4]
set area [cells_area $cells]
set side [expr {sqrt($area / $fence_density)}]
set x [expr {$band_west + 0.35 * ($snoop_east - $band_west)}]
set y [expr {($band_south + $band_north) / 2 - $side / 2}]
fence ready_list $x $y [expr {$x + $side}] [expr {$y + $side}] $cells
puts [format "macros: fence ready_list %.1f x %.1f um for %.0f um2 of cells" $side $side $area]
