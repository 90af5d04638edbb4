# CRC-32 partition, functional and BIST modes

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is held off in these modes. The place and route flow sets ::scan_enable_free so that the
# chain's own paths also get hold repair there.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port drivers and loads
# The timing views are written without drivers, because the top times its own drivers into these pins.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Data and scan inputs come straight from registers of the top, beside the partition.
set inputs [get_ports {data[*] scan_in scan_en}]
set_input_delay {*}$outside -max 200 $inputs
set_input_delay {*}$outside -min 0 $inputs

# The result feeds the snoop path's compare ahead of a register of the top.
set outputs [get_ports {crc[*] scan_out}]
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
