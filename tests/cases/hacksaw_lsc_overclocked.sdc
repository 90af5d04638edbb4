# Functional constraints with clk at 2 GHz
set ::sdc_mode func
source constraints/hacksaw_lsc.sdc
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
