# Scan chain table for the shift test

package require json

proc read_json {path} {
    if {![file exists $path]} {
        puts "scan: FAIL, no file $path"
        exit 1
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {[catch {json::json2dict $text} data]} {
        puts "scan: FAIL, $path can't be parsed: $data"
        exit 1
    }
    return $data
}

lassign $argv description_path stitch_path include_path
set description [read_json $description_path]
set stitched [read_json $stitch_path]

# Take lengths and inversions from the traced description
set chains [dict get $description chains]
set count [llength $chains]
if {$count < 1 || $count != [llength $stitched]} {
    puts "scan: FAIL, the description has $count chains, the stitching [llength $stitched]"
    exit 1
}
set lengths {}
set inversions {}
set errors 0
foreach chain $chains stitch $stitched {
    foreach key {name flops scan_out_inverted clock} {
        if {![dict exists $chain $key]} {
            puts "scan: FAIL, a chain of the description has no $key"
            exit 1
        }
    }
    set name [dict get $chain name]
    set length [dict get $chain flops]
    set inverted [expr {[dict get $chain scan_out_inverted] ? 1 : 0}]
    if {![string is integer -strict $length] || $length < 1} {
        puts "scan: FAIL, $name has length '$length'"
        exit 1
    }

    # Compare with the chain as it was stitched
    if {[dict get $stitch name] ne $name || [dict get $stitch length] != $length} {
        puts "scan: $name traces $length flops, stitched [dict get $stitch name] with [dict get $stitch length]"
        incr errors
    }
    puts "scan: $name on [dict get $chain clock], $length flops, scan_out [expr {$inverted ? "inverted" : "not inverted"}]"
    lappend lengths $length
    lappend inversions $inverted
}
if {$errors} {
    puts "scan: FAIL, $errors chains differ from the stitched description"
    exit 1
}

# Write the table for the testbench
set file [open $include_path w]
puts $file "localparam int CHAINS = $count;"
puts $file "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $file
puts "scan: wrote $include_path, $count chains"
