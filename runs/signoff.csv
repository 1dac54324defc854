name,figure,value
piedmont,bench_idle_end_ns,3651.4
piedmont,bench_idle_start_ns,395.4
piedmont,bench_latency_cycles,31
piedmont,bench_slots_per_cycle,4
piedmont,bench_stream_end_ns,10338.4
piedmont,bench_stream_start_ns,5453.6
piedmont,cell_area_um2,7604.16
piedmont,core_area_um2,18942.3
piedmont,die_area_um2,20185.3
piedmont,excepted_endpoints,948
piedmont,exceptions,16
piedmont,hold_slack_ns,0.009707
piedmont,max_delays_ns,2.8483
piedmont,period_ns,0.8138
piedmont,power_mw,60.3304
piedmont,setup_slack_ns,0.041847
piedmont,synth_cells,48225
piedmont,timed_endpoints,35868
piedmont,wire_length_um,261792
piedmont-grid,bench_idle_end_ns,3651.4
piedmont-grid,bench_idle_start_ns,395.4
piedmont-grid,bench_latency_cycles,31
piedmont-grid,bench_slots_per_cycle,4
piedmont-grid,bench_stream_end_ns,10338.4
piedmont-grid,bench_stream_start_ns,5453.6
piedmont-grid,cell_area_um2,7604.16
piedmont-grid,core_area_um2,18942.3
piedmont-grid,die_area_um2,20185.3
piedmont-grid,excepted_endpoints,948
piedmont-grid,exceptions,16
piedmont-grid,hold_slack_ns,0.009712
piedmont-grid,max_delays_ns,2.8483
piedmont-grid,period_ns,0.8138
piedmont-grid,power_mw,60.3473
piedmont-grid,setup_slack_ns,0.041674
piedmont-grid,synth_cells,48225
piedmont-grid,timed_endpoints,35868
piedmont-grid,wire_length_um,261843
piedmont-power,bench_idle_end_ns,3651.4
piedmont-power,bench_idle_start_ns,395.4
piedmont-power,bench_latency_cycles,31
piedmont-power,bench_slots_per_cycle,4
piedmont-power,bench_stream_end_ns,10338.4
piedmont-power,bench_stream_start_ns,5453.6
piedmont-power,cell_area_um2,7604.16
piedmont-power,core_area_um2,18942.3
piedmont-power,die_area_um2,20185.3
piedmont-power,excepted_endpoints,948
piedmont-power,exceptions,16
piedmont-power,hold_slack_ns,0.010329
piedmont-power,max_delays_ns,2.8483
piedmont-power,period_ns,0.8138
piedmont-power,power_mw,58.9476
piedmont-power,setup_slack_ns,0.014975
piedmont-power,std_cell_power_mw,28.3862
piedmont-power,synth_cells,48225
piedmont-power,timed_endpoints,35868
piedmont-power,wire_length_um,261843
piedmont-sat,bench_idle_end_ns,3651.4
piedmont-sat,bench_idle_start_ns,395.4
piedmont-sat,bench_latency_cycles,31
piedmont-sat,bench_slots_per_cycle,4
piedmont-sat,bench_stream_end_ns,10338.4
piedmont-sat,bench_stream_start_ns,5453.6
piedmont-sat,cell_area_um2,7651.22
piedmont-sat,core_area_um2,18942.3
piedmont-sat,die_area_um2,20185.3
piedmont-sat,excepted_endpoints,950
piedmont-sat,exceptions,16
piedmont-sat,hold_slack_ns,0.010417
piedmont-sat,max_delays_ns,2.8483
piedmont-sat,period_ns,0.8138
piedmont-sat,power_mw,59.1319
piedmont-sat,setup_slack_ns,0.014648
piedmont-sat,std_cell_power_mw,28.5705
piedmont-sat,synth_cells,48718
piedmont-sat,timed_endpoints,36108
piedmont-sat,wire_length_um,264571
