# Scan join of two flops on a routed database

source [file join [file dirname [info script]] .. flow lib setup.tcl]
set join_start $::env(SCAN_JOIN_START)
set join_flops $::env(SCAN_JOIN_FLOPS)
set join_after $::env(SCAN_JOIN_AFTER)
set join_before $::env(SCAN_JOIN_BEFORE)

flow_read_libraries
read_db $join_start
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} { error "scan join: no instance $name" }
  return $inst
}
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  return $net
}
proc microns {value} { format %.3f [expr {double($value) / $::units}] }

# Find the clock branch of a register: the port or clock gate behind its leaf
proc clock_branch {inst} {
  set net [net_of [$inst findITerm CLK]]
  for {set depth 0} {$net ne "" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set gate [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$gate getMaster] getName]]} { return "gate [$gate getName]" }
    set net [net_of [$gate findITerm A]]
  }
  error "scan join: the clock of [$inst getName] reaches no port or gate"
}

# Check the hop that the flops join: the previous flop's QN drives the next flop's SI
set after [find_inst $join_after]
set before [find_inst $join_before]
set hop [net_of [$after findITerm QN]]
if {$hop eq "" || [net_of [$before findITerm SI]] ne $hop} {
  error "scan join: $join_after does not drive the scan input of $join_before"
}
set enable [net_of [$before findITerm SE]]
set branch [clock_branch $before]
if {[clock_branch $after] ne $branch} { error "scan join: $join_after and $join_before are on different clock branches" }
foreach name $join_flops {
  if {[clock_branch [find_inst $name]] ne $branch} {
    error "scan join: $name is on [clock_branch [find_inst $name]], the hop on $branch, so it would need a lockup latch"
  }
}
puts "scan join: hop $join_after -> $join_before on the clock branch of $branch"

# Open the routing
remove_fillers
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set_global_routing_layer_adjustment $flow(signal_layers) $flow(grt_adjustment)
global_route -start_incremental

# Replace each plain flop by its scan twin under the same name, at the same place. The database
# swaps masters only between cells of the same pins, so the flop is made anew.
set touched [dict create]
set joined {}
foreach flop $join_flops {
  set inst [find_inst $flop]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "scan join: $name is a $master, not a plain flop"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan join: no scan twin of $master" }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [net_of $iterm]
    if {$net ne ""} {
      dict set nets [[$iterm getMTerm] getName] $net
      if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} { dict set touched [$net getName] 1 }
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend joined $inst
  puts "scan join: $name from $master to [$scan_master getName] at [microns [lindex $location 0]] [microns [lindex $location 1]] um"
}
dict set touched [$enable getName] 1
dict set touched [$hop getName] 1

# Thread the hop through the flops in the given order
[$before findITerm SI] disconnect
set net $hop
set step 0
foreach inst $joined {
  [$inst findITerm SI] connect $net
  set net [net_of [$inst findITerm QN]]
  if {$net eq ""} {
    set net [odb::dbNet_create $block "scan_join_[incr step]"]
    [$inst findITerm QN] connect $net
  }
  dict set touched [$net getName] 1
}
[$before findITerm SI] connect $net

# Legalize the two flops with every other cell locked
set kept {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $joined $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
foreach inst $joined {
  lassign [$inst getLocation] x y
  puts "scan join: [$inst getName] legalized at [microns $x] [microns $y] um"
  foreach iterm [$inst getITerms] {
    set net [net_of $iterm]
    if {$net ne "" && ([$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK")} { dict set touched [$net getName] 1 }
  }
}
check_placement -verbose
global_connect

# Route the nets that changed, after the fill
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "scan join: [dict size $touched] nets to route again"
global_route -end_incremental
source $flow_lib/fill.tcl
lassign [split $flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow(build_dir)/reports/scan_join_drc.rpt -verbose 1
check_antennas -report_file $flow(build_dir)/reports/scan_join_antenna.rpt
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database and its netlist
write_db $::env(SCAN_JOIN_DB)
write_verilog $::env(SCAN_JOIN_NETLIST)
puts "scan join: done"
