# Netlist of a saved stage

# Read the stage and write its netlist beside it
read_db $::env(FLOW_STAGE_DB)
write_verilog $::env(FLOW_STAGE_NETLIST)
puts "netlist: $::env(FLOW_STAGE_NETLIST)"
