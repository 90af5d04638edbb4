# SRAM abstracts for the layout

# Narrow the supply stripes of a kit SRAM's LEF
# The kit's fakeregfile_128x64 starts its M4 VDD and VSS stripes 24 nm from the signal pins
# on its pin edge, at their height, so that every route to those pins breaks the M4
# end-of-line and spacing rules (some 2,000 router faults at the top). The macro has no
# layout, so the copy that the layout reads ends each stripe 148 nm from both edges, past
# the start of its M4 obstruction, and keeps everything else.
# Usage: tclsh sram_lef.tcl KIT.lef OUT.lef
lassign $argv source target
set margin 0.148
set in [open $source]
set text [read $in]
close $in

set width ""
set supply 0
set changed 0
set lines {}
foreach line [split $text \n] {
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY} $line -> size]} { set width $size }
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} { set supply 1 }
    if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} { set supply 0 }
    if {$supply && [regexp {^(\s*RECT\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)(\s+[\d.]+\s*;.*)$} $line -> head x1 middle x2 tail]} {
        set x1 [format %.3f [expr {max($x1, $margin)}]]
        set x2 [format %.3f [expr {min($x2, $width - $margin)}]]
        set line "$head$x1$middle$x2$tail"
        incr changed
    }
    lappend lines $line
}
if {$width eq "" || !$changed} {
    error "sram_lef: no SIZE or no supply stripe in $source"
}

file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out [join $lines \n]
close $out
puts "sram_lef: $target, $changed supply stripes kept $margin um from the edges"
