# Floorplan and scan targets of the top

# Read the placed design and the flow's settings
# FLOORPLAN_DB names the database of the placement stage (or later).
set flow(platform_dir) [file join $::env(FLOW_HOME) platforms asap7]
set flow(design_dir) [file normalize flow/hacksaw_lsc]
source [file join $flow(design_dir) setup.tcl]
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $::env(FLOORPLAN_DB)"

# Targets of the specification
set target_utilization 50.0
set top_signal_layer M7
set mesh_layers {M8 M9}
set target_chains 40
set target_chain_length 500

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check: pass  $name: $detail"
    } else {
        incr failed
        puts "check: FAIL  $name: $detail"
    }
}
proc um {value} { expr {double($value) / $::dbu} }

# Outline: 1.8:1 with the long edges north and south
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {$ratio > 1.75 && $ratio < 1.85}] outline [format "core %.2f x %.2f um, %.2f:1" [um [$core dx]] [um [$core dy]] $ratio]

# Utilization of cells and macros, 50% from synthesis and scan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $target_utilization) <= 5.0}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%% within 5 points" \
         $utilization $cell_area $macro_area $target_utilization]

# Keep-outs: no row within the halo of a macro, and a density cap in every pin channel
# Legal cells stand on rows, so the rows bound them; the placement check of sign-off
# covers the rest.
lassign $flow(tap_halo) halo_x halo_y
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - round($halo_x * $dbu) && [$box xMin] < [$keep xMax] + round($halo_x * $dbu) &&
            [$box yMax] > [$keep yMin] - round($halo_y * $dbu) && [$box yMin] < [$keep yMax] + round($halo_y * $dbu)} {
            if {$intruders < 5} { puts "check: row [$row getName] in the keep-out of [$macro getName]" }
            incr intruders
        }
    }
}
set caps 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { incr caps }
}
set mirrored 0
foreach macro $macros {
    if {[$macro getOrient] eq "MY"} { incr mirrored }
}
result [expr {$intruders == 0 && $caps == $mirrored}] keep_outs \
    "$intruders rows within $halo_x x $halo_y um of [llength $macros] macros, $caps of $mirrored channels capped"

# Pin sides
# Copy ports take the west 60% of their edge and the fill bus the east 40%.
proc pin_side {bterm} {
    global die dbu
    set box [lindex [$bterm getBPins] 0]
    if {$box eq ""} { return unplaced }
    set box [lindex [$box getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set fraction [expr {double($x - [$die xMin]) / [$die dx]}]
    if {$y >= [$die yMax] - $dbu} { return [list north $fraction] }
    if {$y <= [$die yMin] + $dbu} { return [list south $fraction] }
    if {$x >= [$die xMax] - $dbu} { return [list east $fraction] }
    if {$x <= [$die xMin] + $dbu} { return [list west $fraction] }
    return [list inside $fraction]
}
set sides {
    lead_*  north west
    trail_* south west
    fill_in* north east
    fill_out* south east
    out_*   east any
    *       west any
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach {pattern edge part} $sides {
        if {[string match $pattern $name]} break
    }
    lassign [pin_side $bterm] side fraction
    set ok [expr {$side eq $edge}]
    if {$part eq "west" && $fraction > 0.6} { set ok 0 }
    if {$part eq "east" && $fraction < 0.6} { set ok 0 }
    if {!$ok} {
        if {$misplaced < 5} { puts "check: $name is on the $side edge at [format %.2f $fraction] of its width, wanted $edge ($part)" }
        incr misplaced
    }
}
result [expr {$misplaced == 0}] pin_sides "$misplaced of [llength [$block getBTerms]] ports off their edge"

# Macro orientation: mirrored pairs whose pin edges face a shared channel
# The kit's macros have their signal pins on the west edge; in each pair the west macro is
# mirrored (MY) and its partner (R0) stands at the same height across the channel.
set srams {}
foreach macro $macros {
    if {[string match fakeregfile_* [[$macro getMaster] getName]]} { lappend srams $macro }
}
set bad_pairs 0
foreach macro $srams {
    set orient [$macro getOrient]
    lassign [[$macro findITerm rdata_out\[0\]] getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set pin_edge [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
    set partner ""
    foreach other $srams {
        if {$other eq $macro || [[$other getBBox] yMin] != [$box yMin]} continue
        set gap [expr {$orient eq "MY" ? [[$other getBBox] xMin] - [$box xMax] : [$box xMin] - [[$other getBBox] xMax]}]
        if {$gap > 0 && $gap < 12 * $dbu} { set partner $other }
    }
    set ok [expr {$partner ne "" && (($orient eq "MY" && $pin_edge eq "east" && [$partner getOrient] eq "R0") ||
                                    ($orient eq "R0" && $pin_edge eq "west" && [$partner getOrient] eq "MY"))}]
    if {!$ok} {
        puts "check: [$macro getName] ($orient, pins $pin_edge) has no mirrored partner across a channel"
        incr bad_pairs
    }
}
result [expr {$bad_pairs == 0 && [llength $srams] == 22}] macro_pairs "[llength $srams] SRAMs, $bad_pairs not in a facing pair"

# Scan chains
# Each chain is traced through the netlist from scan_in to scan_out: flops from SI to QN,
# lockup latches from D to Q, hardened blocks from scan_in to scan_out, where their own
# chain counts, and buffers and inverters on the way.
source [file join [file dirname [info script]] scan trace.tcl]
set port_chains 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { incr port_chains }
}
result [expr {$port_chains == $target_chains && $scan(chains) == $target_chains}] scan_count \
    "$port_chains scan inputs, $scan(chains) chains stitched, $target_chains wanted"

set chain_flops 0
set chains_ok 0
set lengths {}
for {set chain 0} {$chain < $port_chains} {incr chain} {
    lassign [scan_trace $chain $scan(block_chains)] end cells
    set length 0
    set clocks {}
    foreach cell $cells {
        lassign $cell kind name flops clock
        incr length $flops
        if {$kind ne "lockup"} { dict set clocks $clock 1 }
    }
    set clock [expr {$chain == $port_chains - 1 ? "hclk" : "clk"}]
    set ok [expr {$end eq "scan_out" && $length > 0 && $length <= $target_chain_length &&
                  [dict keys $clocks] eq $clock}]
    if {$ok} { incr chains_ok }
    puts "check: chain $chain: $length flops, clocks [dict keys $clocks], wanted $clock, ends at '$end'"
    lappend lengths $length
    incr chain_flops $length
}

# The constraints time the last chain on hclk and the others on clk.
set clk_lengths [lsort -integer [lrange $lengths 0 end-1]]
result [expr {$chains_ok == $port_chains && $port_chains > 1}] scan_chains \
    "$chains_ok of $port_chains chains end at their scan_out with at most $target_chain_length flops\
     of their clock (clk chains [lindex $clk_lengths 0] to [lindex $clk_lengths end],\
     hclk chain [lindex $lengths end])"

# Every swappable register is on a chain
set scan_cells 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_cells }
    foreach {master length} $scan(block_chains) {
        if {[[$inst getMaster] getName] eq $master} { incr scan_cells $length }
    }
}
result [expr {$scan_cells == $chain_flops}] scan_coverage "$chain_flops of $scan_cells scan flops on the chains"

# Routing layers: signals on M7 at most, power on M8 and M9
# The layer settings of the flow, the pins and any global-route guides are read.
proc layer_level {name} { [[[ord::get_db] getTech] findLayer $name] getRoutingLevel }
set top_level [layer_level $top_signal_layer]
set settings_ok [expr {[layer_level [lindex [split $flow(signal_layers) -] 1]] <= $top_level &&
                       [layer_level [lindex [split $flow(clock_layers) -] 1]] <= $top_level}]
set high_shapes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
        }
    }
}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        incr guides
        if {[[$guide getLayer] getRoutingLevel] > $top_level} { incr high_shapes }
    }
}
result [expr {$settings_ok && $high_shapes == 0}] signal_layers \
    "signals $flow(signal_layers), clocks $flow(clock_layers), $high_shapes pin or guide shapes above $top_signal_layer ($guides guides)"
set mesh {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set mesh $name [[$box getTechLayer] getName] 1
        }
    }
}
set mesh_ok 1
foreach name {VDD VSS} {
    foreach layer $mesh_layers {
        if {![dict exists $mesh $name $layer]} { set mesh_ok 0 }
    }
}
result $mesh_ok power_mesh "VDD on [lsort [dict keys [dict get $mesh VDD]]], VSS on [lsort [dict keys [dict get $mesh VSS]]]"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
