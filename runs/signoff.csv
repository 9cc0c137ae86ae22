name,figure,value
toyon_tld,bench_cycles,14835
toyon_tld,bench_cycles_per_flit,4.006
toyon_tld,bench_latency_cycles,12
toyon_tld,bench_latency_drops,0
toyon_tld,bench_occupancy_end_ns,11947
toyon_tld,bench_occupancy_start_ns,8183
toyon_tld,cell_area_um2,8541.36
toyon_tld,core_area_um2,18168
toyon_tld,die_area_um2,19852.3
toyon_tld,excepted_endpoints,324
toyon_tld,exceptions,18
toyon_tld,hold_slack_ns,0.004301
toyon_tld,max_delays_ns,10.9412
toyon_tld,period_ns,0.941176
toyon_tld,power_mw,61.9533
toyon_tld,setup_slack_ns,0.010557
toyon_tld,synth_cells,48678
toyon_tld,timed_endpoints,43876
toyon_tld,wire_length_um,401369
toyon_tld_eco1,bench_cycles,17278
toyon_tld_eco1,bench_cycles_per_flit,4.006
toyon_tld_eco1,bench_latency_cycles,12
toyon_tld_eco1,bench_latency_drops,0
toyon_tld_eco1,bench_occupancy_end_ns,11947
toyon_tld_eco1,bench_occupancy_start_ns,8183
toyon_tld_eco1,cell_area_um2,8553.79
toyon_tld_eco1,core_area_um2,18168
toyon_tld_eco1,die_area_um2,19852.3
toyon_tld_eco1,excepted_endpoints,328
toyon_tld_eco1,exceptions,18
toyon_tld_eco1,hold_slack_ns,0.006638
toyon_tld_eco1,max_delays_ns,10.9412
toyon_tld_eco1,period_ns,0.941176
toyon_tld_eco1,power_mw,61.9679
toyon_tld_eco1,setup_slack_ns,0.009959
toyon_tld_eco1,synth_cells,48781
toyon_tld_eco1,timed_endpoints,43900
toyon_tld_eco1,wire_length_um,403605
