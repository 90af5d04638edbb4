# Synthesis script for gatesyn

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top [setting FLOW_TOP]
set output [setting FLOW_NETLIST]
set stages [setting FLOW_STAGES_DIR]
puts "synthesis: $top -> $output"

set_thread_count [setting FLOW_THREADS 4]

# Read the slow corner, standard cells first because the first library sets the time unit
foreach lib [setting FLOW_LIBS] {
  read_liberty $lib
}
set_dont_use [setting FLOW_DONT_USE]

# Keep every register of the RTL by name, in its own polarity. Sign-off's RTL check pairs registers by
# name and cannot follow registers that are joined, dropped or held as a complement.
set_register_policy keep
set_keep_registers

# Rebuild XOR networks and long chains as trees. Without it the CRC loop of the RTL is mapped as a chain
# some 150 gates deep.
set_design_rules -same_polarity -rebuild [setting FLOW_SYNTH_REBUILD {parities chains}]

# Read the design
foreach file [setting FLOW_RTL] {
  read_rtl $file
}
foreach macro [setting FLOW_BLACKBOXES] {
  read_rtl -blackbox $macro
}
# Pins and die of the floorplan, where one is given, so that wire loads follow them
set floorplan [setting FLOW_FLOORPLAN_DEF]
if {$floorplan ne ""} {
  foreach lef [setting FLOW_LEFS] {
    read_lef $lef
  }
  read_def $floorplan
}

link_design $top
foreach sdc [setting FLOW_SDC] {
  read_sdc -read_dir /opt/signoff $sdc
}

# Map and write the netlist
file mkdir $stages
synthesize -effort [setting FLOW_SYNTH_EFFORT medium] -stages $stages
write_netlist $output

report_results
report_cell_usage
report_checks -path_count 3
