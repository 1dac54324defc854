name,figure,value
piedmont,bench_idle_end_ns,3651.4
piedmont,bench_idle_start_ns,395.4
piedmont,bench_latency_cycles,31
piedmont,bench_slots_per_cycle,4
piedmont,bench_stream_end_ns,10338.4
piedmont,bench_stream_start_ns,5453.6
piedmont,cell_area_um2,7674.24
piedmont,core_area_um2,18942.3
piedmont,die_area_um2,20185.3
piedmont,excepted_endpoints,950
piedmont,exceptions,16
piedmont,hold_slack_ns,0.009962
piedmont,max_delays_ns,2.8483
piedmont,period_ns,0.8138
piedmont,power_mw,58.9441
piedmont,setup_slack_ns,0.023772
piedmont,std_cell_power_mw,28.3815
piedmont,synth_cells,48718
piedmont,timed_endpoints,36108
piedmont,wire_length_um,266577
