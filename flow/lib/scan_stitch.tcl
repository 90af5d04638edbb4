# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_port_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connect a flop's scan input, creating the net where a port has none
proc scan_connect {block iterm net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  return $net
}

# Remove the tie cell and port buffers that hold a net constant
proc scan_drop_constant {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "TIE*" $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match "BUF*" $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$input getITerms]] == 1} {
        scan_drop_constant $input
      }
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    } else {
      error "scan: [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

foreach chain $flow(scan_chains) {
  set name [dict get $chain name]
  set flops [scan_chain_flops [dict get $chain instances]]

  # Order the flops by nearest neighbour from the scan input
  set here [scan_port_location $block [dict get $chain in]]
  set order {}
  while {[llength $flops]} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [scan_inst_location [lindex $flops $i]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set flops [lreplace $flops $best $best]
    set here [scan_inst_location $inst]
  }

  # Join the scan input port to the first flop
  set in_net [[$block findBTerm [dict get $chain in]] getNet]
  [[lindex $order 0] findITerm SI] connect $in_net

  # Each flop's QN feeds the next flop's SI, so the chain inverts at every stage.
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [[lindex $order [expr {$i - 1}]] findITerm QN]
    set net [$previous getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [scan_connect $block $previous "${name}_q_$i"]
    }
    [[lindex $order $i] findITerm SI] connect $net
  }

  # Drive the scan output from the last flop through a buffer, dropping the RTL's tie and its buffer
  set out_term [$block findBTerm [dict get $chain out]]
  set out_net [$out_term getNet]
  scan_drop_constant $out_net
  set last [lindex $order end]
  set last_net [[$last findITerm QN] getNet]
  if {$last_net eq "NULL" || $last_net eq ""} {
    set last_net [scan_connect $block [$last findITerm QN] "${name}_q_last"]
  }
  set buffer [odb::dbInst_create $block [$db findMaster [flow_cell BUFx2]] "${name}_out_buffer"]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $out_net
  lassign [scan_inst_location $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set file [open $flow(build_dir)/reports/scan_$name.chain w]
  puts $file "[dict get $chain in]"
  foreach inst $order {
    puts $file [$inst getName]
  }
  puts $file "[dict get $chain out]"
  close $file
  puts "scan: $name stitched [llength $order] flops"
}
