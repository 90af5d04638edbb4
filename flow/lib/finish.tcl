# Final stage

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_load 7_route

# Design changes on the routed database
flow_hook eco

# Check the grid and placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Timing on extracted wires
flow_extract $flow(build_dir)/final.spef
flow_report_timing 8_final

# Write the results
write_db $flow(build_dir)/final.odb
write_def $flow(build_dir)/final.def
write_verilog $flow(build_dir)/final.v
write_verilog -include_pwr_gnd $flow(build_dir)/final_pg.v
flow_save 8_final
