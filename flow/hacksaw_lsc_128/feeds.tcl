# Hacksaw-LSC feed points of the SoC grid

# Read the power grid
# FEED_DB names a database from the power grid stage or later. The points are printed as
# the [power] sources of the sign-off configuration.
read_db $::env(FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the centre lines of the M9 straps of each net
proc strap_centres {net_name} {
    set block [ord::get_db_block]
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    lsort -integer -index 0 $centres
}

# Pick a footprint on the nearest strap of each grid position
# The SoC grid's footprints stand 30 um apart in both directions, the VSS ones half a pitch
# east of the VDD ones. Each lands 4 um along one strap, given as three points.
set pitch 30.0
proc feed_points {net_name x_offset y_offset} {
    global core dbu pitch
    set straps [strap_centres $net_name]
    set points {}
    for {set y [expr {[$core yMin] + $y_offset * $dbu}]} {$y < [$core yMax]} {set y [expr {$y + $pitch * $dbu}]} {
        for {set x [expr {[$core xMin] + $x_offset * $dbu}]} {$x < [$core xMax]} {set x [expr {$x + $pitch * $dbu}]} {
            set best ""
            foreach strap $straps {
                lassign $strap centre low high
                if {$y < $low || $y > $high} continue
                if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} { set best $strap }
            }
            if {$best eq ""} { error "feeds: no M9 strap of $net_name at y [expr {$y / $dbu}]" }
            foreach step {-2.0 0.0 2.0} {
                lappend points [format {["M9", %.3f, %.3f]} [expr {double([lindex $best 0]) / $dbu}] \
                                    [expr {double($y) / $dbu + $step}]]
            }
        }
    }
    return $points
}

set vdd [feed_points VDD 15.0 15.0]
set vss [feed_points VSS 30.0 15.0]
puts "feeds: [expr {[llength $vdd] / 3}] VDD and [expr {[llength $vss] / 3}] VSS footprints"
puts "sources.VDD = \[[join $vdd {, }]\]"
puts "sources.VSS = \[[join $vss {, }]\]"
