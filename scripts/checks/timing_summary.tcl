# Table of flat timing results, one log per mode and corner

set failed 0
puts [format "timing: %-6s %-5s %10s %12s %10s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach log $argv {
    set result ""
    if {[file readable $log]} {
        set file [open $log]
        foreach line [split [read $file] "\n"] {
            if {[string match "RESULT *" $line]} { set result $line }
        }
        close $file
    }
    if {[llength $result] != 11} {
        puts "timing: FAIL, no result in $log"
        set failed 1
        continue
    }
    lassign $result - mode corner - setup_wns - setup_tns - hold_wns - hold_tns
    set verdict ""
    if {$setup_wns < 0 || $hold_wns < 0} {
        set verdict "  negative slack"
        set failed 1
    }
    puts [format "timing: %-6s %-5s %10.1f %12.1f %10.1f %12.1f%s" $mode $corner $setup_wns $setup_tns \
        $hold_wns $hold_tns $verdict]
}
puts "timing: slacks in ps"
if {$failed} {
    puts "checks-timing: FAIL"
    exit 1
}
puts "checks-timing: PASS"
