name,figure,value
lsc_crc,cell_area_um2,441.803
lsc_crc,core_area_um2,1231.72
lsc_crc,die_area_um2,1399.68
lsc_crc,excepted_endpoints,0
lsc_crc,exceptions,2
lsc_crc,hold_slack_ns,0.014592
lsc_crc,period_ns,0.943
lsc_crc,power_mw,2.32298
lsc_crc,setup_slack_ns,0.070828
lsc_crc,synth_cells,2522
lsc_crc,timed_endpoints,291
lsc_crc,wire_length_um,35534.3
