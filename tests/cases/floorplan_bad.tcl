# Floorplan check, bad input

# Read a good placed database
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move one leading-copy pin to the east edge
set die [$block getDieArea]
place_pin -pin_name {lead_req_flit[0]} -layer M4 \
    -location [list [expr {double([$die xMax]) / $dbu}] 60.0] -force_to_die_boundary
puts "bad: lead_req_flit\[0\] moved to the east edge"

# Join chain 1 behind chain 0, which then holds over 500 flops
set out_net [[$block findBTerm {scan_out[0]}] getNet]
set buffer [[lindex [lmap i [$out_net getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] getInst]
set tail [[$buffer findITerm A] getNet]
set head [[$block findBTerm {scan_in[1]}] getNet]
foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tail
    }
}
[$buffer findITerm A] disconnect
puts "bad: chain 1 joined behind chain 0"

# Drop the last chain's ports, as in a design with one scan port fewer
set last [expr {[llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in\[*}]] - 1}]
foreach name [list "scan_in\[$last\]" "scan_out\[$last\]"] {
    odb::dbBTerm_destroy [$block findBTerm $name]
}
puts "bad: scan_in\[$last\] and scan_out\[$last\] dropped"

write_db $::env(BAD_DB)
