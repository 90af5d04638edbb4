# CRC-32 partition settings

set flow(top) lsc_crc
set flow(sdc) [list [file normalize constraints/lsc_crc_func.sdc]]

# Floorplan, 88 rows of 960 sites at about 38% utilization. The CRC's wires run mostly east to west,
# and at 52 rows of 1,200 sites (51%) M2 and M4 overflowed by half in global routing.
set flow(core_area) {1.08 1.08 52.92 24.84}
set flow(die_area) {0 0 54.0 25.92}

# Routing: signals on M2 to M5, supplies out on M6
set flow(signal_layers) M2-M5
set flow(clock_layers) M2-M5
set flow(pin_layers_horizontal) M4
set flow(pin_layers_vertical) M5
set flow(pin_min_distance) 0.096

# Power grid
set flow(pdn_pin_layers) M6
set flow(pdn_m5_width) 0.12
set flow(pdn_m5_spacing) 0.072
set flow(pdn_m5_pitch) 5.4
set flow(pdn_m5_offset) 0.3
set flow(pdn_m6_width) 0.288
set flow(pdn_m6_spacing) 0.096
set flow(pdn_m6_pitch) 5.4
set flow(pdn_m6_offset) 0.513

# Placement
set flow(place_density) 0.55

# Repair hold to 15 ps, because flat timing at the top reads hold inside a block some 5 ps worse than
# the block's own run.
set flow(hold_margin) 15

# Scan: the 32 result flops form one chain of their own
set flow(scan_chains) {{name chain instances * in scan_in out scan_out enable scan_en}}
