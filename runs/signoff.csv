name,figure,value
lsc_crc,bench_bist_cycles,1288
lsc_crc,bench_cycles,2147
lsc_crc,bench_dat_per_kcycle,1000
lsc_crc,bench_dat_per_kcycle_skew120,1000
lsc_crc,bench_fill_cycles_checked,228
lsc_crc,bench_fill_latency_cycles,2
lsc_crc,bench_max_skew_register,20
lsc_crc,bench_most_credits_held,15
lsc_crc,bench_ordered_latency_cycles,6
lsc_crc,bench_req_per_kcycle,1000
lsc_crc,bench_req_per_kcycle_skew120,1000
lsc_crc,bench_rsp_per_kcycle,1000
lsc_crc,bench_snoop_dat_per_kcycle_skew0,1000
lsc_crc,bench_snoop_dat_per_kcycle_skew1,1000
lsc_crc,bench_snoop_latency_cycles,7
lsc_crc,bench_snoop_rate_skew120_per_kcycle,261
lsc_crc,bench_snoop_rsp_per_kcycle_skew0,1000
lsc_crc,bench_snoop_rsp_per_kcycle_skew1,1000
lsc_crc,cell_area_um2,441.803
lsc_crc,core_area_um2,1231.72
lsc_crc,die_area_um2,1399.68
lsc_crc,excepted_endpoints,0
lsc_crc,exceptions,2
lsc_crc,hold_slack_ns,0.014592
lsc_crc,period_ns,0.943
lsc_crc,power_mw,2.64279
lsc_crc,setup_slack_ns,0.070828
lsc_crc,synth_cells,2522
lsc_crc,timed_endpoints,291
lsc_crc,wire_length_um,35534.3
