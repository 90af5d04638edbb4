# Timing of a state lookup on the line buffer's read enable

source [file join [file dirname [info script]] .. flow lib setup.tcl]
set lookup_db $::env(LOOKUP_DB)
set lookup_report $::env(LOOKUP_REPORT)

# Read the routed layout at the slow corner, with the ECO's wire and via resistances
set ::clock_tree_built 1
flow_read_libraries slow
read_db $lookup_db
flow_set_rc
set_dont_use $flow(dont_use)
flow_read_sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]
flow_extract [file rootname $lookup_report].spef

set report [open $lookup_report w]
proc note {text} {
  puts "lookup: $text"
  puts $::report $text
}

# Return the arrival at each pin of the worst path to the endpoints, as pin-time pairs
proc path_times {args} {
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 1 -format full -digits 1 {*}$args
  }
  puts $::report $text
  set times {}
  set required ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> time pin]} {
      lappend times $pin $time
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> value]} { set required $value }
  }
  if {![llength $times] || $required eq ""} { error "lookup: no path for $args" }
  return [list $times $required]
}

# Find the trailing DAT candidate's state registers, which the entry lookup loads
set state_pins [get_pins -hierarchical {u_snoop.u_admit.c_state[2]*/D u_snoop.u_admit.c_state[3]*/D}]
if {[llength $state_pins] != 2} { error "lookup: found [llength $state_pins] state register pins, not 2" }
lassign [path_times -to $state_pins] state_times state_required
note "entry state lookup of the trailing DAT candidate, worst path: arrives at [lindex $state_times end] ps,\
 required $state_required ps"

# Time the same lookup from the trailing DAT port register's entry index (TxnID bits 576 to 581)
set index_cells {}
foreach bit {576 577 578 579 580 581} {
  lappend index_cells {*}[get_cells "u_trail_port.dat_data\\\[$bit\\\]*"]
}
if {[llength $index_cells] != 6} { error "lookup: found [llength $index_cells] port register index bits, not 6" }
lassign [path_times -from $index_cells -to $state_pins] port_times port_required
set lookup_arrival [lindex $port_times end]
note "entry state lookup from the trailing DAT port register: arrives at $lookup_arrival ps, required $port_required ps"

# Find the gate that the ECO put on the line read enable, in front of the collar mux
set ren_pin [get_pins {u_snoop.g_line[0].u_line.g_ram64.u_ram.u_macro/ren_in}]
set collar_net [get_nets -of_objects $ren_pin]
set collar [get_cells -of_objects [get_pins -of_objects $collar_net -filter "direction==output"]]
set gate ""
foreach input [get_pins -of_objects $collar -filter "direction==input"] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]]
  if {[string match eco_cell_* [get_full_name $driver]]} { set gate $driver }
}
if {$gate eq ""} { error "lookup: no ECO gate drives the collar mux [get_full_name $collar]" }
set gate_output [get_pins -of_objects $gate -filter "direction==output"]
note "line read gate: [get_full_name $gate] ([get_property $gate ref_name]) in front of [get_full_name $collar]"

# Time from the gate's first input to the macro pin, on the worst path through it
lassign [path_times -through $gate_output -to $ren_pin] ren_times ren_required
set gate_input ""
set previous ""
foreach {pin time} $ren_times {
  if {[string match "[get_full_name $gate]/*" $pin]} {
    set gate_input $previous
    break
  }
  set previous $time
}
if {$gate_input eq ""} { error "lookup: the path to $ren_pin does not pass [get_full_name $gate]" }
set ren_arrival [lindex $ren_times end]
set gate_to_macro [expr {$ren_arrival - $gate_input}]
note [format "line read enable: gate input at %.1f ps, macro pin at %.1f ps, required %.1f ps, %.1f ps from gate to macro" \
  $gate_input $ren_arrival $ren_required $gate_to_macro]

# Put the lookup in place of the gate's input
set projected [expr {$lookup_arrival + $gate_to_macro}]
note [format "lookup on the read enable: arrives at %.1f ps, required %.1f ps, slack %.1f ps" \
  $projected $ren_required [expr {$ren_required - $projected}]]
close $report
