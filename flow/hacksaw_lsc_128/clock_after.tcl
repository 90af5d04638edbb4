# Hacksaw-LSC SRAM clocks on the register tree

# Tell whether a buffer's input comes from the clk port through buffers alone
# An SRAM must never hang behind a clock gate: the gate closes whenever its own registers hold, and in
# BIST mode every gate is closed.
proc clock_ungated {inst} {
    while {1} {
        set driver ""
        foreach candidate [[[$inst findITerm A] getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return [expr {[[[$inst findITerm A] getNet] getName] eq "clk"}] }
        if {![string match BUF* [[$driver getMaster] getName]] && ![string match INV* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}

# Find the tree's ungated leaf buffers, those that drive register clock pins
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {![clock_ungated $inst]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
puts "clock: [llength $leaves] ungated leaf buffers"

# Give each SRAM a buffer of its own, two levels above the nearest leaf's depth
# Every SRAM input needs 50 ps of hold (55 with the typical-view derate), which at the
# registers' depth took over 12,000 hold buffers. Clocked two levels early the macro keeps
# that margin itself, and its read data, which go straight to a register, gain as much.
# Its inputs come from nearby registers through one collar mux and have time to spare.
set sram_clock_levels 2
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set done {}
foreach entry $sram_clock_pins {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    if {[dict exists $done [$inst getName]]} {
        $iterm connect [dict get $done [$inst getName]]
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set driver ""
        foreach candidate [$parent getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set parent [[$driver findITerm A] getNet]
    }
    set name "sram_clock_buffer_[llength [dict keys $done]]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set done [$inst getName] $net
}
puts "clock: [dict size $done] SRAMs on buffers $sram_clock_levels levels above their nearest leaves"

# Connect the supplies of the new cells
global_connect
