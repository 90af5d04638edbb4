# Power grid stage

source [file join [file dirname [info script]] setup.tcl]
flow_load 1_floorplan

# Tapcells
source $flow_lib/tapcell.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -pins $flow(pdn_pin_layers)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $flow(pdn_m5_width) -spacing $flow(pdn_m5_spacing) \
  -pitch $flow(pdn_m5_pitch) -offset $flow(pdn_m5_offset)
add_pdn_stripe -grid core -layer M6 -width $flow(pdn_m6_width) -spacing $flow(pdn_m6_spacing) \
  -pitch $flow(pdn_m6_pitch) -offset $flow(pdn_m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Layers above M6 and macro grids of the design
flow_hook pdn

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_metrics 2_pdn
flow_save 2_pdn
