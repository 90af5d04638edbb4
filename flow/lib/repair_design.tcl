# Design repair stage

source [file join [file dirname [info script]] setup.tcl]
flow_load 3_place

# Buffer ports, then mend slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports

# Keep the port buffers
# Timing repair once removed the buffer behind an input, one that placement had put in
# before buffer_ports ran, and left the port on logic. Every buffer on a port's net is kept.
set port_buffers {}
foreach port [get_ports *] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} { lappend port_buffers $cell }
    }
}
set_dont_touch $port_buffers
puts "repair_design: [llength $port_buffers] port buffers kept"
repair_design
repair_tie_fanout -separation 1 [flow_cell TIELOx1]/L
repair_tie_fanout -separation 1 [flow_cell TIEHIx1]/H

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
flow_report_timing 4_repair
flow_save 4_repair
