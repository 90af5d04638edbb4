# Hacksaw-LSC top constraints
# Sourced by hacksaw_lsc_func.sdc, hacksaw_lsc_shift.sdc and hacksaw_lsc_bist.sdc, which set sdc_mode.
# Times are in ps and loads in fF, the units of the kit's Liberty.

set mode $::sdc_mode
if {$mode ni {func shift bist}} {
    error "hacksaw_lsc.sdc: unknown mode '$mode'"
}

# Clocks
if {$mode eq "shift"} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period 943
    set hclk_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# The place and route flow sets ::scan_enable_free, so that the scan paths get hold repair
# next to the functional ones.
set scan_enable_held [expr {![info exists ::scan_enable_free] || !$::scan_enable_free}]
switch $mode {
    func {
        set_case_analysis 0 [get_ports test_mode] ;# functional: clock-gate test enables off
        if {$scan_enable_held} {
            set_case_analysis 0 [get_ports scan_en] ;# functional: scan muxes take functional data
        }
        set_case_analysis 0 [get_ports bist_mode] ;# functional: collar muxes take functional data
    }
    shift {
        set_case_analysis 1 [get_ports test_mode] ;# shift: clock gates open
        set_case_analysis 1 [get_ports scan_en]   ;# shift: scan muxes take the chain
        set_case_analysis 0 [get_ports bist_mode] ;# shift: collar muxes take functional data
    }
    bist {
        set_case_analysis 0 [get_ports test_mode] ;# BIST: clock-gate test enables off
        if {$scan_enable_held} {
            set_case_analysis 0 [get_ports scan_en] ;# BIST: scan muxes take functional data
        }
        set_case_analysis 1 [get_ports bist_mode] ;# BIST: collar muxes take the broadcast command
    }
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% because the kit gives them a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]

proc port_budget {clock input_late output_late inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $input_late $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $output_late $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Scan shift budgets every port at 40% of its clock's period
set clk_test [expr {0.4 * $clk_period}]
set hclk_test [expr {0.4 * $hclk_period}]
if {$mode eq "shift"} {
    set lead_budget $clk_test
    set trail_budget $clk_test
    set outbound_budget $clk_test
    set fill_budget $clk_test
    set ahb_budget $hclk_test
} else {
    set lead_budget 425
    set trail_budget 515
    set outbound_budget 380
    set fill_budget 470
    set ahb_budget 1000
}

# Leading copy
port_budget $on_clk $lead_budget $lead_budget \
    [get_ports {lead_*_flit* lead_linkactivereq}] \
    [get_ports {lead_*_lcrdv lead_linkactiveack}]

# Trailing copy
port_budget $on_clk $trail_budget $trail_budget \
    [get_ports {trail_*_flit* trail_linkactivereq}] \
    [get_ports {trail_*_lcrdv trail_linkactiveack}]

# Outbound CHI port
port_budget $on_clk $outbound_budget $outbound_budget \
    [get_ports {out_*_lcrdv out_linkactiveack}] \
    [get_ports {out_*_flit* out_linkactivereq}]

# Fill bus
port_budget $on_clk $fill_budget $fill_budget [get_ports fill_in*] [get_ports fill_out*]

# AHB-Lite
port_budget $on_hclk $ahb_budget $ahb_budget \
    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}] \
    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
port_budget $on_hclk $hclk_test $hclk_test [get_ports hresetn] {}

# Test, BIST and safety pins
port_budget $on_clk $clk_test $clk_test \
    [get_ports {test_mode scan_en bist_mode bist_start}] \
    [get_ports {fault bist_done bist_fail}]

# Scan ports
# The last chain holds the hclk registers, so its ports are timed on hclk.
set hclk_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
if {$hclk_chain < 1} {
    error "hacksaw_lsc.sdc: no scan chains found on scan_in"
}
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
port_budget $on_clk $clk_test $clk_test $clk_scan_in $clk_scan_out
port_budget $on_hclk $hclk_test $hclk_test [get_ports "scan_in\[$hclk_chain\]"] [get_ports "scan_out\[$hclk_chain\]"]

# Scan enable in the flow
# Only the flow frees scan_en, to keep the scan inputs' timing checks, which get hold repair
# that way; every mode of sign-off holds it constant. As a static pin it starts no path of
# its own, and its buffer tree to some 17,000 enables is no timing path to repair.
if {!$scan_enable_held} {
    set_false_path -from [get_ports scan_en] ;# static in every mode, freed in the flow only
}

# Asynchronous reset
# rst_n is asserted asynchronously and released through the two-register reset synchronizer,
# so it has no clock. The bound keeps its wire to the synchronizer within one core cycle.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] ;# asynchronous input, bounded
set_false_path -hold -from [get_ports rst_n] ;# asynchronous input, no hold relation

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing goes through a two-register synchronizer, and
# multi-bit values are held stable under a request and acknowledge handshake, so only the
# spread of the wires matters. It is bounded by one core period, well inside the two
# destination cycles that the synchronizer takes, and hold is not checked.
set crossing_bound 943
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk] ;# synchronized crossing, bounded
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk] ;# synchronized crossing, bounded
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk] ;# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk] ;# asynchronous clocks, no hold relation
