# Read-back of the hand-off views at one corner

source [file join [file dirname [info script]] design.tcl]
set sdc $::env(HANDOFF_SDC)
set corner [lindex $::env(HANDOFF_CORNERS) 0]

handoff_read_design

# Read the constraints alone, so that a warning in between is the SDC's
handoff_need $sdc
puts "handoff: reading SDC $sdc"
read_sdc $sdc
puts "handoff: SDC read"

# Write back the constraints that the timer holds, and find each port in them
set written [file join /tmp handoff_readback_[pid].sdc]
write_sdc -no_timestamp $written
set file [open $written]
set held {}
foreach line [split [string map [list "\\\n" " "] [read $file]] "\n"] {
    regexp {^(\S*)} $line -> command
    if {$command ni {create_clock set_input_delay set_output_delay set_case_analysis set_max_delay}} continue
    if {$command eq "set_max_delay" && ![regexp {\-from \[get_ports} $line]} continue
    foreach {- braced bare} [regexp -all -inline {\[get_ports (?:\{([^\}]*)\}|([^\]\s]+))\]} $line] {
        foreach name "$braced $bare" { dict lappend held $name $command }
    }
}
close $file
file delete $written

# Every port must have a clock, a case value, a budget or a bound
set unconstrained 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set how [expr {[dict exists $held $name] ? [dict get $held $name] : {}}]
    set need [expr {$direction eq "output" ? "set_output_delay" : "set_input_delay"}]
    if {$need in $how || "create_clock" in $how || "set_case_analysis" in $how || \
            ($direction eq "input" && "set_max_delay" in $how)} {
        continue
    }
    puts "handoff: unconstrained $direction port $name"
    incr unconstrained
}
puts "handoff: [llength [get_ports *]] ports, $unconstrained unconstrained"

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value]} {
        puts "handoff: FAIL, a slack could not be read: '$value'"
        exit 1
    }
}
puts [format "RESULT %s %s setup_wns_ps %.1f hold_wns_ps %.1f unconstrained_ports %d" \
    [file tail $sdc] $corner $setup_wns $hold_wns $unconstrained]
