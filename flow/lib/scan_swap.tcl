# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set plain_masters {}
foreach {plain scan} $flow(scan_swap) {
  lappend plain_masters [flow_cell $plain]
}

# Replace each plain flop by its scan twin under the same name, and tie its enable. The database
# swaps masters only between cells of the same pins, so the flop is made anew.
foreach chain $flow(scan_chains) {
  set enable_net [[$block findBTerm [dict get $chain enable]] getNet]
  set swapped 0
  foreach inst [scan_chain_flops [dict get $chain instances] $plain_masters] {
    set name [$inst getName]
    set index [lsearch -exact $plain_masters [[$inst getMaster] getName]]
    set scan [$db findMaster [flow_cell [lindex $flow(scan_swap) [expr {2 * $index + 1}]]]]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: [dict get $chain name] swapped $swapped flops"
}
