# Hacksaw-LSC 128-entry derivative settings

set flow(top) hacksaw_lsc
set flow(sdc) [list [file normalize constraints/hacksaw_lsc_func.sdc]]

# Macros
# The SRAMs have a typical view only, which stands for both corners, and the layout reads
# the copies of their LEFs that sram_lef.tcl writes. The CRC partition's views come from
# its own build.
set kit_lef $flow(platform_dir)/lef
set kit_lib $flow(platform_dir)/lib/NLDM
set sram_lefs [file normalize build/d128/lef]
set crc_views [file normalize build/crc/views]
set flow(macro_lefs) [list $sram_lefs/fakeregfile_128x64.lef $crc_views/lsc_crc.lef]
set flow(macro_libs) [list \
    * [list $kit_lib/fakeregfile_128x64.lib] \
    slow [list $crc_views/lsc_crc_slow.lib] \
    fast [list $crc_views/lsc_crc_fast.lib]]

# Outline
# The core is 1.8:1 with the long edges north and south, 552 rows of 4,969 sites, sized as
# the released top's for 50% utilization of the cells after scan and the macros of the first
# synthesis. The margin holds the pins outside the rows.
set flow(core_area) {1.08 1.08 269.406 150.12}
set flow(die_area) {0 0 270.486 151.2}

# Routing
# Signals stay on M1 to M7, and M8 and M9 carry only the power mesh.
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7
set flow(pin_layers_horizontal) M4
set flow(pin_layers_vertical) M5

# Rows are kept clear around the macros, wider on their sides where the pins are.
set flow(tap_halo) {1.08 0.54}

# Power grid: rails, M5 and M6 here, the rest in pdn.tcl
set flow(pdn_pin_layers) M9
set flow(pdn_m5_width) 0.12
set flow(pdn_m5_spacing) 0.96
set flow(pdn_m5_pitch) 2.16
set flow(pdn_m5_offset) 0.54
set flow(pdn_m6_width) 0.288
set flow(pdn_m6_spacing) 1.872
set flow(pdn_m6_pitch) 4.32
set flow(pdn_m6_offset) 1.08

# Placement
set flow(place_density) 0.58

# Timing repair
# Repair after the tree and at global route aims 20 ps past the period: on the first routed
# derivative, sign-off read the input port paths of the lead copy 8 to 15 ps worse than the
# flow's last stage.
set flow(setup_margin) 20

# Scan
# The top swaps and stitches its own flops in floorplan.tcl and place.tcl, so the library's
# generic chains stay off.
set flow(scan_chains) {}
set scan(chains) 40
set scan(max_length) 500
set scan(enable) scan_en
set scan(excluded) {u_reset_sync.*}
set scan(lockup) DLLx1_ASAP7_75t_L
set scan(buffer) BUFx4_ASAP7_75t_L

# Each hardened block brings one chain of its own, of this many flops.
set scan(block_chains) {lsc_crc 32}
