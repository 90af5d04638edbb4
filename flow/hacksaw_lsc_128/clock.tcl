# Hacksaw-LSC clock tree settings

# Take the SRAMs off the clock net during the tree build
# The tree builder would put all 44 SRAM clock pins on a macro tree of their own, clocked
# well ahead of the registers, and hold repair would pay for it. clock_after.tcl hangs them
# back on the register tree.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins held off the tree"
