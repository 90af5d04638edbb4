# Flow setup of each stage

set flow_lib [file dirname [file normalize [info script]]]

# Defaults for every design
array set flow {
  threads 4
  platform asap7
  site asap7sc7p5t
  vt L
  corners {slow fast}
  signal_layers M2-M5
  clock_layers M2-M5
  clock_wire_layer M5
  pin_layers_horizontal M4
  pin_layers_vertical M5
  pin_min_distance 0.144
  tap_distance 25
  tap_halo {2 2}
  place_density 0.60
  setup_margin 0
  hold_margin 5
  grt_adjustment 0.25
  scan_enable_free 1
  scan_chains {}
  scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
  cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  cts_root_buffer BUFx12f_ASAP7_75t_L
  cts_max_skew 15
  gds_allow_empty {fakeregfile.* fakeram.*}
  macro_lefs {}
  macro_libs {}
  macro_gds {}
  sdc {}
  dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF*}
  fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
}

set flow(design_dir) [file normalize $::env(FLOW_DESIGN_DIR)]
set flow(build_dir) [file normalize $::env(FLOW_BUILD_DIR)]
set flow(platform_dir) $::env(FLOW_PLATFORM_DIR)
if {[info exists ::env(FLOW_THREADS)]} {
  set flow(threads) $::env(FLOW_THREADS)
}

# Design settings
source $flow(design_dir)/setup.tcl

set_thread_count $flow(threads)
file mkdir $flow(build_dir)/reports

# Library files of one corner and the kit's cell names for this Vt
proc flow_cell {name} {
  return "${name}_ASAP7_75t_$::flow(vt)"
}

proc flow_corner_libs {corner} {
  set lib_dir $::flow(platform_dir)/lib/NLDM
  set vt "$::flow(vt)VT"
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set libs [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  foreach {pattern files} $::flow(macro_libs) {
    if {$pattern eq $corner || $pattern eq "*"} {
      lappend libs {*}$files
    }
  }
  return $libs
}

proc flow_lefs {} {
  set lef_dir $::flow(platform_dir)/lef
  return [list $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_$::flow(vt)_1x_220121a.lef {*}$::flow(macro_lefs)]
}

# Read the technology, the cells and both corners
proc flow_read_libraries {{corners ""}} {
  if {$corners eq ""} {
    set corners $::flow(corners)
  }
  set ::flow(loaded_corners) $corners
  foreach lef [flow_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [flow_corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [flow_corner_libs [lindex $corners 0]] {
      read_liberty $lib
    }
  }
}

# Wire estimates
proc flow_set_rc {} {
  source $::flow(platform_dir)/setRC.tcl
  set_wire_rc -clock -layer $::flow(clock_wire_layer)
}

proc flow_read_sdc {} {
  set ::scan_enable_free $::flow(scan_enable_free)
  foreach sdc $::flow(sdc) {
    read_sdc $sdc
  }
}

# Open the database that a stage left
proc flow_load {stage} {
  flow_read_libraries
  read_db $::flow(build_dir)/$stage.odb
  flow_set_rc
  set_dont_use $::flow(dont_use)
  flow_read_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc flow_save {stage} {
  puts "flow: saving $stage"
  write_db $::flow(build_dir)/$stage.odb
  write_def $::flow(build_dir)/$stage.def
}

# Extract the routed wires and time them at every corner loaded
proc flow_extract {spef} {
  extract_parasitics -ext_model_file $::flow(platform_dir)/rcx_patterns.rules
  write_spef $spef
  if {[llength $::flow(loaded_corners)] > 1} {
    foreach corner $::flow(loaded_corners) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Run a design's own script for this step, if it has one
proc flow_hook {name} {
  set script $::flow(design_dir)/$name.tcl
  if {[file exists $script]} {
    puts "flow: $name.tcl"
    uplevel #0 [list source $script]
  }
}

# Find the flops of one chain
proc scan_chain_flops {pattern {masters ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $pattern [$inst getName]]} continue
    if {$masters eq ""} {
      if {![string match "SDFH*" $master]} continue
    } elseif {[lsearch -exact $masters $master] < 0} continue
    lappend found $inst
  }
  return $found
}

# Stage figures for the run table
proc flow_metrics {stage} {
  set block [ord::get_db_block]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match "DECAP*" [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr count
  }
  set dbu [$block getDefUnits]
  set area [expr {$area / double($dbu * $dbu)}]
  set file [open $::flow(build_dir)/reports/$stage.metrics w]
  puts $file "stage $stage"
  puts $file "cells $count"
  puts $file [format "cell_area_um2 %.1f" $area]
  if {[llength [all_clocks]]} {
    puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $file [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  close $file
  puts "flow: [string map {\n { }} [exec cat $::flow(build_dir)/reports/$stage.metrics]]"
}

# Timing summary at every corner
proc flow_report_timing {stage} {
  set report $::flow(build_dir)/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  flow_metrics $stage
}
