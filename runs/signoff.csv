name,figure,value
l2_prefetch,bench_fill_searches_per_cycle,1
l2_prefetch,bench_prefetch_latency_cycles,5
l2_prefetch,cell_area_um2,6734.46
l2_prefetch,core_area_um2,16854.3
l2_prefetch,die_area_um2,16953.8
l2_prefetch,excepted_endpoints,324
l2_prefetch,exceptions,8
l2_prefetch,hold_slack_ns,0.001409
l2_prefetch,max_delays_ns,1
l2_prefetch,period_ns,1
l2_prefetch,power_mw,190.89
l2_prefetch,setup_slack_ns,0.009037
l2_prefetch,synth_cells,38858
l2_prefetch,timed_endpoints,34564
l2_prefetch,wire_length_um,273389
l2_prefetch_llc_only,bench_fill_searches_per_cycle,1
l2_prefetch_llc_only,bench_prefetch_latency_cycles,5
l2_prefetch_llc_only,cell_area_um2,6736.56
l2_prefetch_llc_only,core_area_um2,16854.3
l2_prefetch_llc_only,die_area_um2,16953.8
l2_prefetch_llc_only,excepted_endpoints,328
l2_prefetch_llc_only,exceptions,8
l2_prefetch_llc_only,hold_slack_ns,0.001409
l2_prefetch_llc_only,max_delays_ns,1
l2_prefetch_llc_only,period_ns,1
l2_prefetch_llc_only,power_mw,190.892
l2_prefetch_llc_only,setup_slack_ns,0.009037
l2_prefetch_llc_only,synth_cells,38839
l2_prefetch_llc_only,timed_endpoints,34576
l2_prefetch_llc_only,wire_length_um,273583
l2_prefetch_reset_fix,bench_fill_searches_per_cycle,1
l2_prefetch_reset_fix,bench_prefetch_latency_cycles,5
l2_prefetch_reset_fix,cell_area_um2,6736.73
l2_prefetch_reset_fix,core_area_um2,16854.3
l2_prefetch_reset_fix,die_area_um2,16953.8
l2_prefetch_reset_fix,excepted_endpoints,328
l2_prefetch_reset_fix,exceptions,8
l2_prefetch_reset_fix,hold_slack_ns,0.001409
l2_prefetch_reset_fix,max_delays_ns,1
l2_prefetch_reset_fix,period_ns,1
l2_prefetch_reset_fix,power_mw,190.892
l2_prefetch_reset_fix,setup_slack_ns,0.009037
l2_prefetch_reset_fix,synth_cells,38806
l2_prefetch_reset_fix,timed_endpoints,34576
l2_prefetch_reset_fix,wire_length_um,273589
