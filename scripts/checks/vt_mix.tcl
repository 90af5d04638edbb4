# Threshold flavours of the cells over all levels

# Arguments: the SLVT limit in percent, then a level name, its copy count and its netlist for each level
set args [lassign $argv limit]
if {[llength $args] == 0 || [llength $args] % 3} {
    puts "vt: FAIL, give NAME COPIES NETLIST for each level"
    exit 1
}

set flavours {SL SLVT L LVT R RVT}
set total [dict create SLVT 0 LVT 0 RVT 0]
set failed 0
puts [format "vt: %-12s %6s %8s %8s %8s %8s %7s" level copies cells SLVT LVT RVT "SLVT %"]
foreach {level copies path} $args {
    if {![file readable $path]} {
        puts "vt: FAIL, no netlist $path for $level"
        exit 1
    }
    set counts [dict create SLVT 0 LVT 0 RVT 0]
    set others 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master instance]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
            dict incr counts [dict get $flavours $suffix]
        } elseif {[regexp {^(fakeregfile_\w+|lsc_crc)$} $master]} {
            incr others
        } else {
            puts "vt: FAIL, $path: $instance is a $master, which is no cell of the kit"
            exit 1
        }
    }
    close $file
    set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
    if {$cells == 0} {
        puts "vt: FAIL, no cells found in $path"
        exit 1
    }
    foreach flavour {SLVT LVT RVT} {
        dict incr total $flavour [expr {$copies * [dict get $counts $flavour]}]
    }
    puts [format "vt: %-12s %6d %8d %8d %8d %8d %6.1f%%" $level $copies $cells [dict get $counts SLVT] \
        [dict get $counts LVT] [dict get $counts RVT] [expr {100.0 * [dict get $counts SLVT] / $cells}]]
}

# Judge all levels together, each copy counted
set cells [expr {[dict get $total SLVT] + [dict get $total LVT] + [dict get $total RVT]}]
set share [expr {100.0 * [dict get $total SLVT] / $cells}]
puts [format "vt: %-12s %6s %8d %8d %8d %8d %6.1f%%" "all levels" "" $cells [dict get $total SLVT] \
    [dict get $total LVT] [dict get $total RVT] $share]
if {$share > $limit} {
    puts [format "checks-vt: FAIL, SLVT is %.1f%% of %d cells, above %s%%" $share $cells $limit]
    exit 1
}
puts [format "checks-vt: PASS, SLVT is %.1f%% of %d cells, at most %s%%" $share $cells $limit]
