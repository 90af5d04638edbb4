# Hacksaw-LSC 128-entry derivative floorplan

# Report the area of cells and macros against the core
proc report_area {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
    puts [format "floorplan: %s: %d cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
              $label $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
report_area "before scan"

# Place the macros, the pins and the scan flops
source [file join $flow(design_dir) macros.tcl]
source [file join $flow(design_dir) pins.tcl]
source [file join $flow(design_dir) .. scan insert.tcl]
report_area "after scan"
