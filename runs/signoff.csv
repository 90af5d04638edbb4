name,figure,value
hacksaw_lsc,bench_bist_cycles,1288
hacksaw_lsc,bench_cycles,2163
hacksaw_lsc,bench_dat_per_kcycle,1000
hacksaw_lsc,bench_dat_per_kcycle_skew120,1000
hacksaw_lsc,bench_fill_cycles_checked,228
hacksaw_lsc,bench_fill_latency_cycles,2
hacksaw_lsc,bench_max_skew_register,20
hacksaw_lsc,bench_most_credits_held,15
hacksaw_lsc,bench_ordered_latency_cycles,6
hacksaw_lsc,bench_req_per_kcycle,1000
hacksaw_lsc,bench_req_per_kcycle_skew120,1000
hacksaw_lsc,bench_rsp_per_kcycle,1000
hacksaw_lsc,bench_snoop_dat_per_kcycle_skew0,1000
hacksaw_lsc,bench_snoop_dat_per_kcycle_skew1,1000
hacksaw_lsc,bench_snoop_latency_cycles,7
hacksaw_lsc,bench_snoop_rate_skew120_per_kcycle,261
hacksaw_lsc,bench_snoop_rsp_per_kcycle_skew0,1000
hacksaw_lsc,bench_snoop_rsp_per_kcycle_skew1,1000
hacksaw_lsc,cell_area_um2,10155.7
hacksaw_lsc,core_area_um2,37418.2
hacksaw_lsc,die_area_um2,38294.8
hacksaw_lsc,excepted_endpoints,756
hacksaw_lsc,exceptions,15
hacksaw_lsc,hold_slack_ns,0.006028
hacksaw_lsc,max_delays_ns,10.943
hacksaw_lsc,period_ns,0.943
hacksaw_lsc,power_mw,233.788
hacksaw_lsc,setup_slack_ns,0.018385
hacksaw_lsc,synth_cells,38727
hacksaw_lsc,timed_endpoints,112975
hacksaw_lsc,wire_length_um,994411
hacksaw_lsc-eco,bench_bist_cycles,1288
hacksaw_lsc-eco,bench_crc_reads_rsp,0
hacksaw_lsc-eco,bench_cycles,2163
hacksaw_lsc-eco,bench_dat_per_kcycle,1000
hacksaw_lsc-eco,bench_dat_per_kcycle_skew120,1000
hacksaw_lsc-eco,bench_fill_cycles_checked,228
hacksaw_lsc-eco,bench_fill_latency_cycles,2
hacksaw_lsc-eco,bench_line_accesses_quiet,0
hacksaw_lsc-eco,bench_max_skew_register,20
hacksaw_lsc-eco,bench_most_credits_held,15
hacksaw_lsc-eco,bench_ordered_latency_cycles,6
hacksaw_lsc-eco,bench_req_per_kcycle,1000
hacksaw_lsc-eco,bench_req_per_kcycle_skew120,1000
hacksaw_lsc-eco,bench_rsp_per_kcycle,1000
hacksaw_lsc-eco,bench_snoop_dat_per_kcycle_skew0,1000
hacksaw_lsc-eco,bench_snoop_dat_per_kcycle_skew1,1000
hacksaw_lsc-eco,bench_snoop_latency_cycles,7
hacksaw_lsc-eco,bench_snoop_rate_skew120_per_kcycle,261
hacksaw_lsc-eco,bench_snoop_rsp_per_kcycle_skew0,1000
hacksaw_lsc-eco,bench_snoop_rsp_per_kcycle_skew1,1000
hacksaw_lsc-eco,cell_area_um2,10156.9
hacksaw_lsc-eco,core_area_um2,37418.2
hacksaw_lsc-eco,die_area_um2,38294.8
hacksaw_lsc-eco,excepted_endpoints,756
hacksaw_lsc-eco,exceptions,15
hacksaw_lsc-eco,hold_slack_ns,0.006028
hacksaw_lsc-eco,max_delays_ns,10.943
hacksaw_lsc-eco,period_ns,0.943
hacksaw_lsc-eco,power_mw,233.789
hacksaw_lsc-eco,setup_slack_ns,0.017263
hacksaw_lsc-eco,synth_cells,38821
hacksaw_lsc-eco,timed_endpoints,112975
hacksaw_lsc-eco,wire_length_um,994565
hacksaw_lsc-eco2,bench_bist_cycles,1288
hacksaw_lsc-eco2,bench_crc_reads_rsp,0
hacksaw_lsc-eco2,bench_cycles,2163
hacksaw_lsc-eco2,bench_dat_per_kcycle,1000
hacksaw_lsc-eco2,bench_dat_per_kcycle_skew120,1000
hacksaw_lsc-eco2,bench_fill_cycles_checked,228
hacksaw_lsc-eco2,bench_fill_latency_cycles,2
hacksaw_lsc-eco2,bench_line_accesses_quiet,0
hacksaw_lsc-eco2,bench_max_skew_register,20
hacksaw_lsc-eco2,bench_most_credits_held,15
hacksaw_lsc-eco2,bench_ordered_latency_cycles,6
hacksaw_lsc-eco2,bench_req_per_kcycle,1000
hacksaw_lsc-eco2,bench_req_per_kcycle_skew120,1000
hacksaw_lsc-eco2,bench_rsp_per_kcycle,1000
hacksaw_lsc-eco2,bench_snoop_dat_per_kcycle_skew0,1000
hacksaw_lsc-eco2,bench_snoop_dat_per_kcycle_skew1,1000
hacksaw_lsc-eco2,bench_snoop_latency_cycles,7
hacksaw_lsc-eco2,bench_snoop_rate_skew120_per_kcycle,257
hacksaw_lsc-eco2,bench_snoop_rsp_per_kcycle_skew0,1000
hacksaw_lsc-eco2,bench_snoop_rsp_per_kcycle_skew1,1000
hacksaw_lsc-eco2,cell_area_um2,10201.2
hacksaw_lsc-eco2,core_area_um2,37418.2
hacksaw_lsc-eco2,die_area_um2,38294.8
hacksaw_lsc-eco2,excepted_endpoints,756
hacksaw_lsc-eco2,exceptions,15
hacksaw_lsc-eco2,hold_slack_ns,0.005981
hacksaw_lsc-eco2,max_delays_ns,10.943
hacksaw_lsc-eco2,period_ns,0.943
hacksaw_lsc-eco2,power_mw,233.88
hacksaw_lsc-eco2,setup_slack_ns,0.017188
hacksaw_lsc-eco2,synth_cells,38856
hacksaw_lsc-eco2,timed_endpoints,112981
hacksaw_lsc-eco2,wire_length_um,1.00273e+06
hacksaw_lsc-eco3,bench_bist_cycles,1288
hacksaw_lsc-eco3,bench_crc_reads_rsp,0
hacksaw_lsc-eco3,bench_cycles,2163
hacksaw_lsc-eco3,bench_dat_per_kcycle,1000
hacksaw_lsc-eco3,bench_dat_per_kcycle_skew120,1000
hacksaw_lsc-eco3,bench_fill_cycles_checked,228
hacksaw_lsc-eco3,bench_fill_latency_cycles,2
hacksaw_lsc-eco3,bench_line_accesses_quiet,0
hacksaw_lsc-eco3,bench_max_skew_register,20
hacksaw_lsc-eco3,bench_most_credits_held,15
hacksaw_lsc-eco3,bench_ordered_latency_cycles,6
hacksaw_lsc-eco3,bench_req_per_kcycle,1000
hacksaw_lsc-eco3,bench_req_per_kcycle_skew120,1000
hacksaw_lsc-eco3,bench_rsp_per_kcycle,1000
hacksaw_lsc-eco3,bench_snoop_dat_per_kcycle_skew0,1000
hacksaw_lsc-eco3,bench_snoop_dat_per_kcycle_skew1,1000
hacksaw_lsc-eco3,bench_snoop_latency_cycles,7
hacksaw_lsc-eco3,bench_snoop_rate_skew120_per_kcycle,257
hacksaw_lsc-eco3,bench_snoop_rsp_per_kcycle_skew0,1000
hacksaw_lsc-eco3,bench_snoop_rsp_per_kcycle_skew1,1000
hacksaw_lsc-eco3,cell_area_um2,10202.1
hacksaw_lsc-eco3,core_area_um2,37418.2
hacksaw_lsc-eco3,die_area_um2,38294.8
hacksaw_lsc-eco3,excepted_endpoints,756
hacksaw_lsc-eco3,exceptions,15
hacksaw_lsc-eco3,hold_slack_ns,0.005981
hacksaw_lsc-eco3,max_delays_ns,10.943
hacksaw_lsc-eco3,period_ns,0.943
hacksaw_lsc-eco3,power_mw,233.881
hacksaw_lsc-eco3,setup_slack_ns,0.016474
hacksaw_lsc-eco3,synth_cells,38942
hacksaw_lsc-eco3,timed_endpoints,112987
hacksaw_lsc-eco3,wire_length_um,1.00292e+06
hacksaw_lsc_128,bench_bist_cycles,1288
hacksaw_lsc_128,bench_crc_reads_rsp,0
hacksaw_lsc_128,bench_cycles,2224
hacksaw_lsc_128,bench_dat_per_kcycle,1000
hacksaw_lsc_128,bench_dat_per_kcycle_skew120,1000
hacksaw_lsc_128,bench_line_accesses_quiet,0
hacksaw_lsc_128,bench_max_skew_register,80
hacksaw_lsc_128,bench_most_credits_held,15
hacksaw_lsc_128,bench_ordered_latency_cycles,6
hacksaw_lsc_128,bench_req_per_kcycle,1000
hacksaw_lsc_128,bench_req_per_kcycle_skew120,1000
hacksaw_lsc_128,bench_rsp_per_kcycle,1000
hacksaw_lsc_128,bench_snoop_dat_per_kcycle_skew0,1000
hacksaw_lsc_128,bench_snoop_dat_per_kcycle_skew1,1000
hacksaw_lsc_128,bench_snoop_dat_rate_skew120_per_kcycle,1000
hacksaw_lsc_128,bench_snoop_latency_cycles,7
hacksaw_lsc_128,bench_snoop_rate_skew120_per_kcycle,1000
hacksaw_lsc_128,bench_snoop_rsp_per_kcycle_skew0,1000
hacksaw_lsc_128,bench_snoop_rsp_per_kcycle_skew1,1000
hacksaw_lsc_128,cell_area_um2,12718.7
hacksaw_lsc_128,core_area_um2,39991.3
hacksaw_lsc_128,die_area_um2,40897.5
hacksaw_lsc_128,excepted_endpoints,756
hacksaw_lsc_128,exceptions,15
hacksaw_lsc_128,hold_slack_ns,0.00623
hacksaw_lsc_128,max_delays_ns,10.943
hacksaw_lsc_128,period_ns,0.943
hacksaw_lsc_128,power_mw,237.726
hacksaw_lsc_128,setup_slack_ns,0.025281
hacksaw_lsc_128,synth_cells,47694
hacksaw_lsc_128,timed_endpoints,132607
hacksaw_lsc_128,wire_length_um,1.27597e+06
lsc_crc,cell_area_um2,441.293
lsc_crc,core_area_um2,1231.72
lsc_crc,die_area_um2,1399.68
lsc_crc,excepted_endpoints,0
lsc_crc,exceptions,2
lsc_crc,hold_slack_ns,0.015018
lsc_crc,period_ns,0.943
lsc_crc,power_mw,2.32291
lsc_crc,setup_slack_ns,0.063837
lsc_crc,synth_cells,2522
lsc_crc,timed_endpoints,291
lsc_crc,wire_length_um,35622.1
