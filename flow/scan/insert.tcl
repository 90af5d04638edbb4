# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_term [$block findBTerm $scan(enable)]
if {$enable_term eq "NULL" || $enable_term eq ""} {
    error "scan: no port $scan(enable)"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL" || $enable_net eq ""} {
    set enable_net [odb::dbNet_create $block $scan(enable)]
    $enable_term connect $enable_net
}

# Replace every DFFHQN by the SDFH of the same drive and Vt
# Both have D, CLK and QN, and SDFH's QN is the inverse of D while SE is low, so the
# functional connections stay as they are. The database swaps masters only between cells
# of the same pins, so each flop is made anew under its own name and in its own fence.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        if {[string match {DFF*} $master] || [string match {DHL*} $master] || [string match {DLL*} $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan(excluded) {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        lappend kept "$name ($master)"
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        error "scan: no scan twin for $master"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL" && $group ne ""} {
        $group addInst $inst
    }
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
}
puts "scan: swapped $swapped flops"

# Report the registers left out
# Only the reset synchronizer is meant to stay unscanned, because no scan flop of the kit
# has an asynchronous clear.
foreach entry $kept {
    puts "scan: not scanned $entry"
}
foreach entry $kept {
    set name [lindex $entry 0]
    set expected 0
    foreach pattern $scan(excluded) {
        if {[string match $pattern $name]} { set expected 1 }
    }
    if {!$expected} {
        error "scan: $entry has no scan twin and is not excluded"
    }
}
