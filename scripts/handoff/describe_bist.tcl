# BIST description for the hand-off

# Read the database and the controller's constants
# HANDOFF_DB names the final database and HANDOFF_BIST the file to write.
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

proc rtl_parameter {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "(?:localparam|parameter)\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
        error "describe_bist: no parameter $name in $file"
    }
    return $value
}
set address_bits [rtl_parameter rtl/lsc_pkg.sv BIST_ADDR_W]

# Byte offsets of the registers, from their word addresses in the register block
proc register_offset {name} {
    set handle [open rtl/lsc_ahb_regs.sv]
    set text [read $handle]
    close $handle
    if {![regexp "localparam\\s+logic\\s+\\\[\\d+:0\\\]\\s+ADDR_$name\\s*=\\s*\\d+'h(\\w+)\\s*;" $text -> word]} {
        error "describe_bist: no address of $name in rtl/lsc_ahb_regs.sv"
    }
    return [format 0x%03X [expr {4 * "0x$word"}]]
}
set drain [rtl_parameter rtl/lsc_bist_ctrl.sv DRAIN_CYCLES]

# March C-, one operation a cycle
set elements {
    {up {w0}}
    {up {r0 w1}}
    {up {r1 w0}}
    {down {r0 w1}}
    {down {r1 w0}}
    {up {r0}}
}
set operations 0
foreach element $elements { incr operations [llength [lindex $element 1]] }
set addresses [expr {1 << $address_bits}]
set cycles [expr {$operations * $addresses + $drain}]

# Find the macros and number them as BIST_FAIL does
# REQ lanes first, then DAT lanes, the snoop payload, the snoop CRC and the line buffers.
set groups {
    {{u_req_ordered\.g_lane\[(\d+)\]\.} "REQ FIFO"}
    {{u_dat_ordered\.g_lane\[(\d+)\]\.} "DAT FIFO"}
    {{u_snoop\.u_payload\.()} "Snoop payload"}
    {{u_snoop\.u_crc\.()} "Snoop CRC"}
    {{u_snoop\.g_line\[(\d+)\]\.} "Line buffer"}
}
set found {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^fakeregfile_(\d+)x(\d+)$} $master -> depth width]} continue
    set name [string map {\\ ""} [$inst getName]]
    set matched 0
    foreach group $groups {
        lassign $group pattern part
        if {[regexp "^$pattern" $name -> index]} {
            if {$index eq ""} { set index 0 }
            dict lappend found $part [list $index $name $master $depth $width]
            set matched 1
            break
        }
    }
    if {!$matched} { error "describe_bist: macro $name belongs to no BIST group" }
}

set macros {}
set bit 0
foreach group $groups {
    set part [lindex $group 1]
    if {![dict exists $found $part]} { error "describe_bist: no macro of $part in the database" }
    foreach entry [lsort -integer -index 0 [dict get $found $part]] {
        lassign $entry index name master depth width
        if {$depth > $addresses} { error "describe_bist: $name has $depth rows, the controller $addresses addresses" }
        set label [expr {[llength [dict get $found $part]] > 1 ? "$part $index" : $part}]
        lappend macros [format {{"bit": %d, "macro": "%s", "instance": "%s", "cell": "%s", "rows": %d, "bits": %d}} \
            $bit $label $name $master $depth $width]
        puts "describe_bist: bit $bit $label, $master, $name"
        incr bit
    }
}

# Check the pins in the database
set pins {bist_mode input bist_start input bist_done output bist_fail output}
foreach {pin direction} $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { error "describe_bist: no port $pin" }
    if {[string tolower [$bterm getIoType]] ne $direction} { error "describe_bist: $pin is not an $direction" }
}

# Write the description
set element_text [lmap element $elements {
    format {{"order": "%s", "operations": ["%s"]}} [lindex $element 0] [join [lindex $element 1] {", "}]
}]
set file [open $::env(HANDOFF_BIST) w]
puts $file "{\"design\": \"hacksaw_lsc\", \"algorithm\": \"March C-\", \"clock\": \"clk\","
puts $file " \"elements\": \[\n  [join $element_text ",\n  "]\],"
puts $file " \"operations_per_address\": $operations, \"addresses\": $addresses, \"drain_cycles\": $drain,"
puts $file " \"cycles\": $cycles, \"cycles_from\": \"rising edge of bist_start to bist_done\","
puts $file " \"pins\": {\"bist_mode\": \"input, 1 selects BIST, changed only while rst_n is asserted\","
puts $file "   \"bist_start\": \"input, a rising edge starts a run, one during a run starts it again\","
puts $file "   \"bist_done\": \"output, 1 when the last run has finished\","
puts $file "   \"bist_fail\": \"output, 1 when the last run found a failing macro\","
puts $file "   \"test_mode\": 0, \"scan_en\": 0},"
puts $file " \"registers\": \[\n  {\"name\": \"BIST_STATUS\", \"offset\": \"[register_offset BIST_STATUS]\", \"clock\": \"hclk\", \"fields\": {\"done\": \[0\], \"fail\": \[1\]}},"
puts $file "  {\"name\": \"BIST_FAIL\", \"offset\": \"[register_offset BIST_FAIL]\", \"clock\": \"hclk\", \"fields\": {\"macro\": \[[expr {$bit - 1}], 0\]}}\],"
puts $file " \"macros\": \[\n  [join $macros ",\n  "]\]}"
close $file
puts "describe_bist: wrote $::env(HANDOFF_BIST), $bit macros, $cycles cycles"
