# Design repair stage

source [file join [file dirname [info script]] setup.tcl]
flow_load 3_place

# Buffer ports, then mend slew, capacitance and fanout
# The port buffers are kept from every later repair: timing repair once removed the buffer
# behind an input and left the port on logic.
estimate_parasitics -placement
buffer_ports
set_dont_touch [concat [get_cells -quiet input*] [get_cells -quiet output*]]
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
