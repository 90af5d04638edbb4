# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
flow_read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $flow(top)
flow_set_rc
set_dont_use $flow(dont_use)
flow_read_sdc

# Outline and rows
initialize_floorplan -site $flow(site) -die_area $flow(die_area) -core_area $flow(core_area)
source $flow(platform_dir)/openRoad/make_tracks.tcl
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Pins, macros and keep-outs of the design
flow_hook floorplan

# IO pins
source $flow_lib/io_pins.tcl

# Scan flops
if {[llength $flow(scan_chains)]} {
  source $flow_lib/scan_swap.tcl
}

flow_metrics 1_floorplan
flow_save 1_floorplan
