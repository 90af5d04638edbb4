# Global placement stage

source [file join [file dirname [info script]] setup.tcl]
flow_load 2_pdn

# Keep-outs and placement settings of the design
flow_hook place

# Place, timing driven
global_placement -timing_driven -density $flow(place_density) -pad_left 1 -pad_right 1

# Scan chains by location
if {[llength $flow(scan_chains)]} {
  source $flow_lib/scan_stitch.tcl
}

estimate_parasitics -placement
flow_report_timing 3_place
flow_save 3_place
