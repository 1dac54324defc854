name,figure,value
piedmont,bench_idle_end_ns,3075.9
piedmont,bench_idle_start_ns,363.9
piedmont,bench_latency_cycles,31
piedmont,bench_slots_per_cycle,4
piedmont,bench_stream_end_ns,9500
piedmont,bench_stream_start_ns,5431.3
piedmont,cell_area_um2,7491.29
piedmont,core_area_um2,19701.9
piedmont,die_area_um2,20969.1
piedmont,excepted_endpoints,956
piedmont,exceptions,17
piedmont,hold_slack_ns,0.01004
piedmont,max_delays_ns,5.2126
piedmont,period_ns,0.6781
piedmont,power_mw,67.6242
piedmont,setup_slack_ns,0.013692
piedmont,std_cell_power_mw,36.2753
piedmont,synth_cells,47036
piedmont,timed_endpoints,34906
piedmont,wire_length_um,286216
