# Abstract and timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_VIEW_CORNER)
set ::clock_tree_built 1
set ::views_without_drivers 1

# One corner alone, so that its clock-to-output is its own
flow_read_libraries $corner
read_db $flow(build_dir)/8_final.odb
flow_read_sdc
set_propagated_clock [all_clocks]
flow_extract $flow(build_dir)/views/$flow(top)_$corner.spef

file mkdir $flow(build_dir)/views
write_timing_model -library_name $flow(top)_$corner $flow(build_dir)/views/$flow(top)_$corner.lib
if {$corner eq [lindex $flow(corners) 0]} {
  write_abstract_lef -bloat_occupied_layers $flow(build_dir)/views/$flow(top).lef
}
puts "views: $corner written"
