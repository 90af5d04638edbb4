# Scan chain tracing through the netlist

# Trace a clock pin back to its port, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach it [$net getITerms] {
            if {![$it isOutputSignal]} continue
            foreach pin {CLK A} {
                set candidate [[$it getInst] findITerm $pin]
                if {$candidate ne "NULL" && $candidate ne ""} { set next $candidate; break }
            }
        }
        if {$next eq ""} break
        set net [$next getNet]
    }
    return ""
}

# Find the next scan element that a net reaches
# Buffers and inverters that repair put on the chain, clock inverters among them, are passed
# through; a branch that reaches no scan input is dropped. Returns {kind instance next_net inversions} or {}.
proc scan_next {net chain_out block_chains depth} {
    if {$net eq "NULL" || $depth > 12} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $chain_out} { return [list port $bterm NULL 0] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            return [list flop $inst [[$inst findITerm QN] getNet] 1]
        }
        if {[dict exists $block_chains $master] && $pin eq "scan_in"} {
            return [list block $inst [[$inst findITerm scan_out] getNet] 0]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
            return [list lockup $inst [[$inst findITerm Q] getNet] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || $output eq ""} continue
        set found [scan_next [$output getNet] $chain_out $block_chains [expr {$depth + 1}]]
        if {[llength $found]} {
            if {[regexp {^(INV|CKINV)} $master]} {
                lset found 3 [expr {[lindex $found 3] + 1}]
            }
            return $found
        }
    }
    return {}
}

# Trace one chain from its scan input port
# Returns {end cells}, where end is "scan_out" when the chain reaches its output port and
# each cell is {kind name flops clock inverted}: inverted tells whether the value at the
# cell's output is the complement of the one applied at scan_in.
proc scan_trace {chain block_chains} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    set out_name "scan_out\[$chain\]"
    set cells {}
    set inverted 0
    set end ""
    for {set step 0} {$step < 2000} {incr step} {
        set found [scan_next $net $out_name $block_chains 0]
        if {![llength $found]} break
        lassign $found kind inst net inversions
        if {$kind eq "port"} {
            set inverted [expr {($inverted + $inversions) % 2}]
            set end scan_out
            break
        }
        set inverted [expr {($inverted + $inversions) % 2}]
        set name [string map {\\ ""} [$inst getName]]
        switch $kind {
            flop {
                lappend cells [list flop $name 1 [scan_clock_port [$inst findITerm CLK]] $inverted]
            }
            block {
                # the block's own chain inverts at each of its flops
                set length [dict get $block_chains [[$inst getMaster] getName]]
                set inverted [expr {($inverted + $length) % 2}]
                lappend cells [list block $name $length [scan_clock_port [$inst findITerm clk]] $inverted]
            }
            lockup {
                lappend cells [list lockup $name 0 [scan_clock_port [$inst findITerm CLK]] $inverted]
            }
        }
    }
    list $end $cells $inverted
}
