# Netlist of a placed or routed database

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECKS_MACRO_LEFS) {
    read_lef $lef
}

# Read the layout and write its logic
puts "netlist: reading $::env(CHECKS_DEF)"
read_def $::env(CHECKS_DEF)
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECKS_NETLIST)
puts "netlist: wrote $::env(CHECKS_NETLIST)"
