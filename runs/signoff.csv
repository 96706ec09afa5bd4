name,figure,value
minke,bench_burst_cycles,10174
minke,bench_packet_rate_per_s,872.7
minke,bench_packets,10
minke,bench_peak_end_ns,2.61366e+07
minke,bench_peak_start_ns,2.60191e+07
minke,cell_area_um2,1.44846e+06
minke,core_area_um2,8.8589e+06
minke,die_area_um2,1.36746e+07
minke,excepted_endpoints,10751
minke,exceptions,27
minke,hold_slack_ns,0.066092
minke,max_delays_ns,128
minke,multicycles,15
minke,period_ns,11.186
minke,power_mw,24.6663
minke,setup_slack_ns,0.188379
minke,synth_cells,86042
minke,timed_endpoints,98982
minke,wire_length_um,4.57371e+06
