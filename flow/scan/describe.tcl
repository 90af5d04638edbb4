# Scan description for the hand-off

# Read the database
# SCAN_DB names the final database and SCAN_DESCRIPTION the file to write. The chains are
# traced through the netlist, so buffers that repair added and the inversions are counted.
set flow(platform_dir) [file join $::env(FLOW_HOME) platforms asap7]
set flow(design_dir) [file normalize flow/hacksaw_lsc]
source [file join $flow(design_dir) setup.tcl]
source [file join [file dirname [info script]] trace.tcl]
read_db $::env(SCAN_DB)

proc quoted {text} { return "\"[string map {\" \\\"} $text]\"" }

# Trace every chain
set chains {}
set total 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lassign [scan_trace $chain $scan(block_chains)] end cells inverted
    if {$end ne "scan_out"} {
        error "describe: chain $chain does not reach scan_out\[$chain\]"
    }
    set length 0
    set clock ""
    set entries {}
    foreach cell $cells {
        lassign $cell kind name flops cell_clock cell_inverted
        incr length $flops
        if {$kind ne "lockup"} { set clock $cell_clock }
        lappend entries "{\"kind\": \"$kind\", \"instance\": [quoted $name], \"flops\": $flops,\
            \"inverted\": [expr {$cell_inverted ? "true" : "false"}]}"
    }
    incr total $length
    puts "describe: chain $chain on $clock, $length flops, scan_out [expr {$inverted ? "inverted" : "not inverted"}]"
    lappend chains "{\"name\": \"chain_$chain\", \"scan_in\": \"scan_in\[$chain\]\",\
        \"scan_out\": \"scan_out\[$chain\]\", \"clock\": \"$clock\", \"flops\": $length,\
        \"scan_out_inverted\": [expr {$inverted ? "true" : "false"}],\
        \"cells\": \[\n      [join $entries ",\n      "]\]}"
}

# Write the description
# Shift holds test_mode and scan_en high and bist_mode low; every SDFH flop inverts, so a
# cell's output is the complement of the bit at scan_in where it says inverted.
set file [open $::env(SCAN_DESCRIPTION) w]
puts $file "{\"design\": \"hacksaw_lsc\", \"shift\": {\"test_mode\": 1, \"scan_en\": 1, \"bist_mode\": 0,\
    \"period_ns\": 10.0, \"clocks\": \[\"clk\", \"hclk\"\]},"
puts $file " \"flops\": $total,"
puts $file " \"chains\": \[\n  [join $chains ",\n  "]\n\]}"
close $file
puts "describe: wrote $::env(SCAN_DESCRIPTION), $total flops on $scan(chains) chains"
