# Hacksaw-LSC 128-entry derivative placement settings and scan stitching

# Cap the density of an area between the fixed cells in it
# The placer honours a partial blockage, but the legality check refuses one that covers a tap or
# an end cap, so the area is blocked in vertical slices that stop short of every fixed cell.
proc cap_density {x1 y1 x2 y2 density} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lx [expr {round($x1 * $dbu)}]
    set ly [expr {round($y1 * $dbu)}]
    set ux [expr {round($x2 * $dbu)}]
    set uy [expr {round($y2 * $dbu)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $lx || [$box xMin] >= $ux || [$box yMax] <= $ly || [$box yMin] >= $uy} continue
        lappend taken [list [$box xMin] [$box xMax]]
    }
    set x $lx
    set slices 0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$left > $x + $dbu} {
            create_blockage -region [list [expr {double($x) / $dbu}] $y1 [expr {double($left - 1) / $dbu}] $y2] \
                -max_density $density
            incr slices
        }
        set x [expr {max($x, $right + 1)}]
    }
    if {$ux > $x + $dbu} {
        create_blockage -region [list [expr {double($x) / $dbu}] $y1 $x2 $y2] -max_density $density
        incr slices
    }
    puts [format "place: density %d%% over %.1f %.1f %.1f %.1f in %d slices" $density $x1 $y1 $x2 $y2 $slices]
}

# Stitch the scan chains on a first placement
# The chains are ordered by location, so a quick placement comes first; the stage's own
# timing-driven placement then places the stitched netlist.
global_placement -density $flow(place_density) -pad_left 1 -pad_right 1
source [file join $flow(design_dir) .. scan stitch.tcl]
