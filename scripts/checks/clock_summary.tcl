# Table of utilization, insertion delay and skew, one log per corner
# The specification sets no target on these figures, so only a missing figure fails.

set failed 0
foreach log $argv {
    set corner [file rootname [file tail $log]]
    set lines {}
    if {[file readable $log]} {
        set file [open $log]
        foreach line [split [read $file] "\n"] {
            if {[string match "RESULT *" $line]} { lappend lines $line }
        }
        close $file
    }
    set found {}
    foreach line $lines {
        switch [lindex $line 1] {
            utilization {
                array set figure [lrange $line 2 end]
                puts [format "clock: %-5s core %.0f um2, %d cells %.0f um2 (%.1f%%), %d macros %.0f um2, total %.1f%%" \
                    $corner $figure(core_um2) $figure(cells) $figure(cell_um2) $figure(cells_pct) \
                    $figure(macros) $figure(macro_um2) $figure(total_pct)]
                dict set found utilization 1
            }
            latency {
                lassign $line - - clock group
                array set figure [lrange $line 4 end]
                puts [format "clock: %-5s %-4s %-10s %6d sinks, insertion min %6.1f mean %6.1f max %6.1f ps, spread %6.1f ps" \
                    $corner $clock $group $figure(sinks) $figure(min_ps) $figure(mean_ps) $figure(max_ps) $figure(spread_ps)]
                dict set found "$clock $group" 1
            }
        }
    }
    foreach needed {utilization {clk all} {hclk all} {clk srams} {clk partitions}} {
        if {![dict exists $found $needed]} {
            puts "clock: FAIL, $log has no $needed figure"
            set failed 1
        }
    }
}
if {$failed} {
    puts "checks-clock: FAIL"
    exit 1
}
puts "checks-clock: PASS, figures only: the specification sets no utilization, skew or insertion target"
