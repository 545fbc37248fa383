name,figure,value
nlec_port,bench_latency_cycles,30
nlec_port,bench_latency_spread_cycles,0
nlec_port,bench_replica_interval_cycles,16
nlec_port,cell_area_um2,582450
nlec_port,core_area_um2,1.50536e+06
nlec_port,die_area_um2,1.56121e+06
nlec_port,excepted_endpoints,0
nlec_port,exceptions,3
nlec_port,hold_slack_ns,0.063709
nlec_port,period_ns,7.5
nlec_port,power_mw,32.6896
nlec_port,setup_slack_ns,0.159488
nlec_port,synth_cells,38007
nlec_port,timed_endpoints,20147
nlec_port,wire_length_um,1.82689e+06
nlec_top,bench_latency_cycles,30
nlec_top,bench_latency_spread_cycles,0
nlec_top,bench_replica_interval_cycles,16
nlec_top,cell_area_um2,389227
nlec_top,core_area_um2,8.85844e+06
nlec_top,die_area_um2,8.98858e+06
nlec_top,excepted_endpoints,4382
nlec_top,exceptions,11
nlec_top,hold_slack_ns,0.067241
nlec_top,max_delays_ns,77.5
nlec_top,period_ns,7.5
nlec_top,power_mw,156.663
nlec_top,setup_slack_ns,0.389148
nlec_top,synth_cells,15884
nlec_top,timed_endpoints,12716
nlec_top,wire_length_um,2.34361e+06
