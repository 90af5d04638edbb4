# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Write a name as a JSON string, without the database's escapes
proc quoted {text} {
    return "\"[string map {\\ "" \" \\\"} $text]\""
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Trace a clock pin back to its port, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [net_of $iterm]
    for {set depth 0} {$net ne "" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL" && $candidate ne ""} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} break
        set net [net_of $input]
    }
    return ""
}

proc foreign_source {net clock depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[string match {*DF*} [[$inst getMaster] getName]]} {
        set source_clock [clock_port [$inst findITerm CLK]]
        return [expr {$source_clock ne "" && $source_clock ne $clock}]
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [net_of $iterm] ne "" && [foreign_source [net_of $iterm] $clock [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Collect the scan elements: swapped flops, and the hardened blocks with their own chain
# Each element is {instance kind length clock x y}. A block counts with the flops of its
# chain.
set elements {}
set first_stages {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set clock [clock_port [$inst findITerm CLK]]
        lassign [pin_xy [$inst findITerm SI]] x y
        lappend elements [list $inst flop 1 $clock $x $y]

        # note synchronizer first stages, whose data comes from another clock's register
        # through at most the gate of their synchronous reset
        set d_net [net_of [$inst findITerm D]]
        if {$d_net ne "" && [foreign_source $d_net $clock 2]} {
            dict set first_stages [$inst getName] 1
        }
    } elseif {[dict exists $scan(block_chains) $master]} {
        set clock [clock_port [$inst findITerm clk]]
        lassign [pin_xy [$inst findITerm scan_in]] x y
        lappend elements [list $inst block [dict get $scan(block_chains) $master] $clock $x $y]
    }
}

# Split the elements by clock
set domains {}
foreach element $elements {
    set clock [lindex $element 3]
    if {$clock ni {clk hclk}} {
        error "scan: [[lindex $element 0] getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $element
}
proc flop_count {elements} {
    set count 0
    foreach element $elements { incr count [lindex $element 2] }
    return $count
}
set hclk_flops [flop_count [dict get $domains hclk]]
set clk_flops [flop_count [dict get $domains clk]]
puts "scan: $clk_flops flops on clk, $hclk_flops on hclk, [dict size $first_stages] synchronizer first stages"

# Check that the ports match the chain count
set port_chains 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { incr port_chains }
}
if {$port_chains != $scan(chains)} {
    error "scan: the design has $port_chains scan inputs for $scan(chains) chains"
}

# Give hclk the last chain and share the others among the clk bands
# The constraints time the last scan_in and scan_out bits on hclk.
set hclk_chain [expr {$scan(chains) - 1}]
if {$hclk_flops > $scan(max_length)} {
    error "scan: $hclk_flops hclk flops do not fit one chain of $scan(max_length)"
}
# More clk flops than the chains can hold at their limit are still stitched, in longer
# chains, so that the layout goes on; the floorplan check then fails on their length.
set clk_chains $hclk_chain
if {$clk_flops > $clk_chains * $scan(max_length)} {
    puts "scan: warning: $clk_flops clk flops exceed $clk_chains chains of $scan(max_length),\
          chains will hold up to [expr {($clk_flops + $clk_chains - 1) / $clk_chains}]"
}

# Cut the clk elements into bands from north to south, of equal flop counts
# Chain 0 takes the northmost band, matching the order of the scan pins on the west edge.
set bands {}
set sorted [lsort -real -decreasing -index 5 [dict get $domains clk]]
set band {}
set done 0
set chain 0
foreach element $sorted {
    lappend band $element
    incr done [lindex $element 2]
    if {$done >= ($chain + 1) * double($clk_flops) / $clk_chains && $chain < $clk_chains - 1} {
        lappend bands $band
        set band {}
        incr chain
    }
}
lappend bands $band
lappend bands [dict get $domains hclk]

# Order each band as a loop from the west edge and back
# The northern half of the band runs west to east and the southern half east to west. The
# loop is then taken once for each clock branch (the clock net itself or a clock gate's
# output): registers of one branch stand on nearby leaves of the tree, while two branches
# can be tens of ps apart, which would cost a hold buffer at every step. The branches go
# by how far west they reach. The furthest goes last, turned to end there, and the next
# first, turned to start there, so that both ends of the chain stand by their pins on the
# west edge.
proc west_end {branch} {
    expr {min([lindex $branch 0 4], [lindex $branch end 4])}
}
proc loop_order {band} {
    set by_y [lsort -real -decreasing -index 5 $band]
    set half [expr {[llength $by_y] / 2}]
    set north [lsort -real -increasing -index 4 [lrange $by_y 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 4 [lrange $by_y $half end]]
    set branches {}
    foreach element [concat $north $south] {
        dict lappend branches [[element_clock $element] getName] $element
    }
    set branches [lsort -command {apply {{a b} {expr {[west_end $a] < [west_end $b] ? -1 : 1}}}} \
                      [dict values $branches]]
    set last [lindex $branches 0]
    if {[lindex $last end 4] > [lindex $last 0 4]} { set last [lreverse $last] }
    set rest [lrange $branches 1 end]
    if {[llength $rest]} {
        set first [lindex $rest 0]
        if {[lindex $first 0 4] > [lindex $first end 4]} { set first [lreverse $first] }
        set rest [lreplace $rest 0 0 $first]
    }
    concat {*}$rest $last
}

# Move a synchronizer first stage off the end of a chain
# A first stage must feed only its second stage; at the end of a chain it would also drive
# scan_out.
proc end_clear {order first_stages} {
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        set element [lindex $order $i]
        if {[lindex $element 1] eq "flop" && [dict exists $first_stages [[lindex $element 0] getName]]} continue
        break
    }
    if {$i == $last} { return $order }
    set keep [lindex $order $i]
    concat [lreplace $order $i $i] [list $keep]
}

# Join one element's scan output to the next element's scan input
proc element_in {element} {
    if {[lindex $element 1] eq "flop"} { return [[lindex $element 0] findITerm SI] }
    [lindex $element 0] findITerm scan_in
}
proc element_out {element} {
    if {[lindex $element 1] eq "flop"} { return [[lindex $element 0] findITerm QN] }
    [lindex $element 0] findITerm scan_out
}
proc element_clock {element} {
    if {[lindex $element 1] eq "flop"} { return [net_of [[lindex $element 0] findITerm CLK]] }
    net_of [[lindex $element 0] findITerm clk]
}
proc output_net {iterm name} {
    set net [net_of $iterm]
    if {$net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Put a lockup latch between elements on different clock branches
# Blocks have their own tree, and clock gates start branches of their own. The latch is
# clocked by the launching element's clock and opens while it is low, so the next element
# cannot capture the new value in the same edge.
proc lockup {net clock_net x y name} {
    global scan db
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [$db findMaster $scan(lockup)] $name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $out
}

# Free a scan output port from the RTL's constant
proc free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    if {[llength [$net getBTerms]]} return
    set driver [driver_of $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1} {
        set inst [$driver getInst]
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [net_of $iterm] ne "" && [net_of $iterm] ne $net} { incr loads }
        }
        if {!$loads && [string match {TIE*} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# Stitch the chains
set description {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set order [end_clear [loop_order [lindex $bands $chain]] $first_stages]
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $in_term connect $net
    }
    set previous ""
    set cells {}
    set lockups 0
    foreach element $order {
        lassign $element inst kind length clock x y
        if {$previous ne "" && ($kind eq "block" || [lindex $previous 1] eq "block" ||
                                 [element_clock $element] ne [element_clock $previous])} {
            set latch "scan_lockup_${chain}_[incr lockups]"
            set net [lockup $net [element_clock $previous] $x $y $latch]
            lappend cells "{\"instance\": [quoted $latch], \"kind\": \"lockup\", \"length\": 0, \"inverts\": false}"
        }
        [element_in $element] connect $net
        set inverts [expr {$kind eq "flop" ? "true" : "false"}]
        lappend cells "{\"instance\": [quoted [$inst getName]], \"kind\": \"$kind\", \"length\": $length, \"inverts\": $inverts}"
        set net [output_net [element_out $element] "scan_chain_${chain}_[llength $cells]"]
        set previous $element
    }

    # Drive scan_out from the last element through a buffer by the port
    free_port $out_term
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_term connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $scan(buffer)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [lrange [lindex $order end] 4 5] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set length [flop_count $order]
    set clock [lindex $order 0 3]
    puts "scan: chain $chain on $clock, $length flops, $lockups lockup latches"
    lappend description "{\"name\": \"chain_$chain\", \"clock\": \"$clock\",\
        \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\",\
        \"enable\": \"$scan(enable)\", \"length\": $length,\n  \"cells\": \[\n    [join $cells ",\n    "]\]}"
}

# Build the scan enable's buffer tree
# Leaf buffers each drive the enable pins in one tile of a 16 x 8 grid over the core, and
# eight buffers above them each drive a 4 x 4 block of leaves.
proc buffer_tree {net sinks columns rows prefix} {
    global scan db
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tiles {}
    foreach iterm $sinks {
        lassign [pin_xy $iterm] x y
        set column [expr {min($columns - 1, int(($x - [$core xMin]) * $columns / [$core dx]))}]
        set row [expr {min($rows - 1, int(($y - [$core yMin]) * $rows / [$core dy]))}]
        dict lappend tiles "$column $row" $iterm
    }
    set outputs {}
    dict for {tile pins} $tiles {
        set name "${prefix}_[join $tile _]"
        set buffer [odb::dbInst_create $block [$db findMaster $scan(buffer)] $name]
        set out [odb::dbNet_create $block ${name}_y]
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $out
            lassign [pin_xy $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        lappend outputs [$buffer findITerm A]
    }
    return $outputs
}
set enable_net [[$block findBTerm $scan(enable)] getNet]
set enable_sinks {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} { lappend enable_sinks $iterm }
}
set leaves [buffer_tree $enable_net $enable_sinks 16 8 scan_enable_leaf]
set trunks [buffer_tree $enable_net $leaves 4 2 scan_enable_trunk]
puts "scan: $scan(enable) drives [llength $enable_sinks] pins through [llength $leaves] leaf and\
      [llength $trunks] trunk buffers"

# Write the chain description
file mkdir $flow(build_dir)/scan
set file [open $flow(build_dir)/scan/chains.json w]
puts $file "\[\n[join $description ",\n"]\n\]"
close $file
puts "scan: wrote $flow(build_dir)/scan/chains.json"

# Connect the supplies of the new cells
global_connect
