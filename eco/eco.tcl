# Functional ECO on a routed database

source [file join [file dirname [info script]] .. flow lib setup.tcl]
set eco_start $::env(ECO_START)
set eco_patch $::env(ECO_PATCH)
set eco_dir $flow(build_dir)

# Read the start with its tree, so that the port budgets follow the clock arrivals
set ::clock_tree_built 1
flow_read_libraries
read_db $eco_start
flow_set_rc
set_dont_use $flow(dont_use)
flow_read_sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] rc.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $eco_dir/reports/eco.rpt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

# Measure setup at the slow corner and hold at the fast one on extracted wires
proc worst {kind corner} {
  set delay [dict get {max max min min} $kind]
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end -digits 1
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} { lappend slacks $slack }
  }
  if {![llength $slacks]} { error "eco: no $kind slack at the $corner corner" }
  return [tcl::mathfunc::min {*}$slacks]
}
proc measure {label} {
  flow_extract $::eco_dir/eco_$label.spef
  set figures [list [worst max slow] [worst max fast] [worst min slow] [worst min fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  note "$label: setup [lindex $figures 0] ps slow, [lindex $figures 1] ps fast; hold [lindex $figures 2] ps slow,\
 [lindex $figures 3] ps fast; [lindex $figures 4] slew and [lindex $figures 5] capacitance misses"
  return $figures
}

# Record the start: every instance with its master, place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
note "start: [dict size $start_cells] instances in $eco_start"
set before [measure before]

# Read the patch: the new cells, and the endpoints that they drive
source $eco_patch
note "patch: [llength $eco_cells] cells for [llength $eco_endpoints] endpoints from $eco_patch"

# Open the routing around the cells that change
remove_fillers
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set_global_routing_layer_adjustment $flow(signal_layers) $flow(grt_adjustment)
global_route -start_incremental

# Find the layout's net for one source of the patch
set touched [dict create]
proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
    }
    inst {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "eco: no instance $name" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_${name}_$pin"]
        [$inst findITerm $pin] connect $net
      }
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    const {
      error "eco: a constant input needs a tie cell, which this stage does not add"
    }
  }
  if {$net eq "NULL"} { error "eco: no net for $source" }
  dict set ::touched [$net getName] 1
  return $net
}

# Create the new cells and their output nets. A new register keeps its synthesized name, with the
# brackets escaped as the layout writes them, so that no reader takes them for a bus index.
proc layout_name {name} { string map {[ \\[ ] \\]} $name }
foreach cell $eco_cells {
  lassign $cell name master pin net_name inputs
  set name [layout_name $name]
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $block $lib_master $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $pin] connect $net
  dict set touched $net_name 1
}

# Connect their inputs
foreach cell $eco_cells {
  lassign $cell name master pin net_name inputs
  set inst [$block findInst [layout_name $name]]
  foreach {input source} $inputs {
    [$inst findITerm $input] connect [source_net $source]
  }
}

# Move each endpoint to its new cone, and keep the net that it leaves
set left {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin source
  set net [source_net $source]
  if {$kind eq "port"} {
    set term [$block findBTerm $name]
  } else {
    set term [[$block findInst $name] findITerm $pin]
  }
  set old [$term getNet]
  $term disconnect
  $term connect $net
  if {$old ne "NULL"} {
    lappend left $old
    dict set touched [$old getName] 1
  }
}

# Remove the gates that drive nothing any more, from the nets that the endpoints left
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set removed {}
set work [lmap net $left { $net getName }]
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [sink_count $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set busy 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sink_count [$output getNet]]} { set busy 1 }
    }
    if {$busy} continue
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL"} {
        lappend work [$input_net getName]
        dict set touched [$input_net getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
note "swept: [llength $removed] cells that drove nothing: [lsort $removed]"

# Place each new cell at the middle of the pins that it joins
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if {![llength $xs]} { error "eco: [$inst getName] joins no placed pin" }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
set new_cells {}
foreach cell $eco_cells {
  set inst [$block findInst [layout_name [lindex $cell 0]]]
  lappend new_cells $inst
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    lassign [pin_centre $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Take each input of a new cell from the nearest copy of its signal. Repairs have split many start
# nets into buffer trees, and the patch names the first net of the function that it found, which can
# be the weak output of a flop or a branch at the far side of the die: run eco-1 hung a collar gate
# 42 um from the fault register's QN pin, and another 105 um from an inverter in the west half.
# Copies are the nets reached through buffers and pairs of inverters from the same root, and the
# nearest is the one with a pin closest to the new cell.
proc buffer_parity {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^BUF} $master]} { return 0 }
  if {[regexp {^INV} $master]} { return 1 }
  return ""
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}
proc is_new {inst} { expr {![dict exists $::start_cells [$inst getName]]} }
# Copies of a net with the same polarity: {net ...}. A port's own net is none, since a port must
# meet its buffer first.
proc copies_of {net} {
  set parity 0
  set root $net
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $root]
    if {$driver eq "" || [is_new [$driver getInst]]} break
    set step [buffer_parity [$driver getInst]]
    if {$step eq ""} break
    set input [input_of [$driver getInst]]
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set root [$input getNet]
    set parity [expr {$parity ^ $step}]
  }
  set copies {}
  set work [list [list $root $parity]]
  while {[llength $work]} {
    lassign [lindex $work 0] current current_parity
    set work [lrange $work 1 end]
    if {$current_parity == 0 && ![llength [$current getBTerms]]} { lappend copies $current }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_new $inst]} continue
      set step [buffer_parity $inst]
      if {$step eq ""} continue
      set output [driver_of_inst $inst]
      if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
      lappend work [list [$output getNet] [expr {$current_parity ^ $step}]]
    }
  }
  return $copies
}
proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc distance_to {net inst skip} {
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} continue
    set other [$iterm getInst]
    if {![$other isPlaced]} continue
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}
set tapped {}
proc tap_nearest_copies {new_cells} {
  set units [$::block getDbUnitsPerMicron]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [string match eco_net_* [$net getName]]} continue
      set best $net
      set best_distance [distance_to $net $inst $iterm]
      foreach copy [copies_of $net] {
        set d [distance_to $copy $inst $iterm]
        if {$d ne "" && ($best_distance eq "" || $d < $best_distance)} {
          set best $copy
          set best_distance $d
        }
      }
      if {$best eq $net} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect $best
      dict set ::touched [$best getName] 1
      dict set ::touched [$net getName] 1
      lappend ::tapped [list $pin [$net getName] [$best getName] [format %.1f [expr {double($best_distance) / $units}]]]
    }
  }
}
tap_nearest_copies $new_cells
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    lassign [pin_centre $inst] x y
    $inst setLocation $x $y
  }
}
tap_nearest_copies $new_cells
foreach tap $tapped {
  lassign $tap pin old new distance
  note "tap: $pin from $old to $new, whose nearest pin is $distance um away"
}

# Legalize with every start cell locked, so that only new cells move
proc lock_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $::start_cells $name] 2]
    }
  }
}
lock_start
detailed_placement
unlock_start
global_connect

# Repair slew, load and fanout of the new nets, keeping start cells in place. The start's nets keep
# their extracted parasitics, and the repair estimates the nets that it changes. Timing is repaired
# only at the ends that miss, and no cell moves, because without -hold_missed_only the hold repair
# pads every end that meets hold narrowly: a first trial put 609 buffers on paths that the change
# does not touch.
#
# An ECO that gives ECO_KEEP_START = 1 also keeps every start cell's master, so that the repairs size
# and rebuild only the new cells, and ECO_SETUP_REPAIR replaces the setup repair's options.
set keep_start [expr {[info exists ::env(ECO_KEEP_START)] && $::env(ECO_KEEP_START)}]
set setup_repair {-setup_margin 0 -skip_pin_swap -skip_cell_moves -few_cells}
if {[info exists ::env(ECO_SETUP_REPAIR)]} {
  set setup_repair $::env(ECO_SETUP_REPAIR)
}
proc keep_start_masters {keep} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    if {$keep} {
      dict set ::touch_before $name [$inst isDoNotTouch]
      $inst setDoNotTouch 1
    } else {
      $inst setDoNotTouch [dict get $::touch_before $name]
    }
  }
}
if {$keep_start} {
  keep_start_masters 1
  lock_start
  note "start cells kept: setup repair [join $setup_repair]"
}
repair_design
lock_start
detailed_placement
if {!$keep_start} {
  unlock_start
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup {*}$setup_repair
}
if {[sta::worst_slack_cmd min] < [expr {$flow(hold_margin) * 1e-12}]} {
  repair_timing -hold -hold_margin $flow(hold_margin) -hold_missed_only -skip_cell_moves
}
if {$keep_start} {
  unlock_start
  keep_start_masters 0
}
lock_start
detailed_placement
unlock_start
check_placement -verbose
global_connect

# List what changed against the start
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location status
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  if {[$inst getLocation] ne $location} { lappend moved $name }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    if {[lsearch -exact $removed $name] < 0} { lappend removed $name }
  }
}

# Reroute every net whose pins changed, moved or were resized
foreach name [concat $added $resized $moved] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
note "added: [llength $added] cells: [lsort $added]"
note "removed: [llength $removed] cells: [lsort $removed]"
note "resized: [llength $resized] cells: [lsort $resized]"
note "moved: [llength $moved] start cells: [lsort $moved]"
note "rerouted: $rerouted nets"
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_congestion.rpt

# Fill before routing, so that the router sees the fillers, then route the open nets
proc route_open_nets {} {
  uplevel #0 {source $flow_lib/fill.tcl}
  lassign [split $::flow(signal_layers) -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::eco_dir/reports/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $::eco_dir/reports/eco_antenna.rpt
  global_connect
}
route_open_nets
set after [measure after]

# Size up the new cells whose nets miss slew on the routed wires, and route their nets again.
# The placement estimate misses the detours round the SRAMs, so a copied gate that drives the
# eight line buffer collars can come out a few ps over the limit.
proc stronger_twin {master} {
  if {![regexp {^(.+)x([0-9p]+)(f?)_(ASAP7_75t_.+)$} $master -> kind size fast flavour]} { return "" }
  set current [string map {p .} $size]
  set best ""
  foreach lib_cell [get_lib_cells -quiet "${kind}x*${fast}_$flavour"] {
    set name [get_property $lib_cell name]
    if {![regexp "^${kind}x(\[0-9p\]+)${fast}_$flavour\$" $name -> other]} continue
    set skip 0
    foreach pattern $::flow(dont_use) {
      if {[string match $pattern $name]} { set skip 1 }
    }
    set other [string map {p .} $other]
    if {$skip || $other <= $current} continue
    if {$best eq "" || $other < [lindex $best 0]} { set best [list $other $name] }
  }
  lindex $best 1
}
proc slew_drivers {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  dict keys $drivers
}
for {set round 1} {[lindex $after 4] && $round <= 2} {incr round} {
  set sized {}
  foreach name [slew_drivers] {
    set master [[[$block findInst $name] getMaster] getName]
    set twin [stronger_twin $master]
    if {[dict exists $start_cells $name] || $twin eq ""} {
      note "slew: $name ($master) misses slew and is not resized"
      continue
    }
    replace_cell $name $twin
    note "slew: $name from $master to $twin"
    lappend sized $name
  }
  if {![llength $sized]} break
  remove_fillers
  global_route -start_incremental
  lock_start
  detailed_placement
  unlock_start
  foreach name $sized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  route_open_nets
  set after [measure after]
}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Timing after the change, and the worst paths through the new cells
note [format "%-28s %10s %10s" "" before after]
foreach label {"setup, slow corner (ps)" "setup, fast corner (ps)" "hold, slow corner (ps)" "hold, fast corner (ps)" \
               "slew misses" "capacitance misses"} old $before new $after {
  note [format "%-28s %10s %10s" $label $old $new]
}
set new_pins {}
foreach name $added {
  lappend new_pins {*}[get_pins -of_objects [get_cells $name] -filter "direction==output"]
}
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -through $new_pins -group_path_count 3 -digits 1 -format full_clock_expanded
  report_checks -path_delay min -corner fast -through $new_pins -group_path_count 3 -digits 1
}
puts $report $paths

# The start nets that gained a load from a new cell, and the worst setup ends through their drivers
set joined {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_net_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver ne ""} { dict set joined "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [$net getName] }
  }
}
note "joined: [dict size $joined] start nets gained a load: [lsort [dict values $joined]]"
with_output_to_variable paths {
  report_checks -path_delay max -corner slow -through [get_pins [dict keys $joined]] -group_path_count 10 \
    -endpoint_path_count 1 -digits 1 -format end
}
puts $report $paths
close $report

# Write the results
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_pg.v
file copy -force $eco_dir/eco_after.spef $eco_dir/final.spef
flow_save 8_final
puts "eco: done"
