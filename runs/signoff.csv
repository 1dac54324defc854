name,figure,value
piedmont,bench_idle_end_ns,3075.9
piedmont,bench_idle_start_ns,363.9
piedmont,bench_latency_cycles,31
piedmont,bench_slots_per_cycle,4
piedmont,bench_stream_end_ns,9500
piedmont,bench_stream_start_ns,5431.3
piedmont,cell_area_um2,7910.92
piedmont,core_area_um2,18942.3
piedmont,die_area_um2,20185.3
piedmont,excepted_endpoints,950
piedmont,exceptions,16
piedmont,hold_slack_ns,0.009783
piedmont,max_delays_ns,2.7126
piedmont,period_ns,0.6781
piedmont,power_mw,70.2324
piedmont,setup_slack_ns,0.012691
piedmont,std_cell_power_mw,37.0091
piedmont,synth_cells,49677
piedmont,timed_endpoints,36108
piedmont,wire_length_um,274942
