# Flat timing of the top with each lsc_crc copy's netlist and parasitics

set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
puts "timing: $mode mode at the $corner corner"

# Read the libraries of the corner
# The SRAMs have a typical view only, which stands for both corners.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Link the top with the partition's own netlist
foreach netlist [list $::env(CHECKS_TOP_NETLIST) $::env(CHECKS_CRC_NETLIST)] {
    if {![file readable $netlist]} {
        puts "timing: FAIL, no netlist $netlist"
        exit 1
    }
    read_verilog $netlist
}
link_design hacksaw_lsc

# Read the parasitics, the partition's once for each copy
set top_spef $::env(CHECKS_TOP_SPEF)
if {$top_spef eq "none"} {
    puts "timing: note: the top's nets have no parasitics, only pin loads"
} else {
    if {![file readable $top_spef]} {
        puts "timing: FAIL, no parasitics $top_spef"
        exit 1
    }
    read_spef $top_spef
}
if {![file readable $::env(CHECKS_CRC_SPEF)]} {
    puts "timing: FAIL, no parasitics $::env(CHECKS_CRC_SPEF)"
    exit 1
}
foreach instance {u_crc_lead u_crc_trail u_crc_buf} {
    read_spef -path $instance $::env(CHECKS_CRC_SPEF)
}

# Apply the mode's constraints on the built clock trees
set ::clock_tree_built 1
puts "timing: constraints $::env(CHECKS_SDC)"
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
        puts "timing: FAIL, a slack could not be read: '$value'"
        exit 1
    }
}
puts [format "RESULT %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
