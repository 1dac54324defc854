name,figure,value
piedmont,bench_idle_end_ns,3075.9
piedmont,bench_idle_start_ns,363.9
piedmont,bench_latency_cycles,31
piedmont,bench_slots_per_cycle,4
piedmont,bench_stream_end_ns,9500
piedmont,bench_stream_start_ns,5431.3
piedmont,cell_area_um2,7465.92
piedmont,core_area_um2,18942.3
piedmont,die_area_um2,20185.3
piedmont,excepted_endpoints,950
piedmont,exceptions,16
piedmont,hold_slack_ns,0.003255
piedmont,max_delays_ns,2.7126
piedmont,period_ns,0.6781
piedmont,power_mw,67.8318
piedmont,setup_slack_ns,0.020212
piedmont,std_cell_power_mw,36.4837
piedmont,synth_cells,47033
piedmont,timed_endpoints,34906
piedmont,wire_length_um,287142
