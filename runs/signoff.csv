name,figure,value
che,bench_latency_cycles,149
che,bench_minislot_cycles,256
che,bench_one_row_latency_cycles,148
che,bench_rate_16x3_cycles,48
che,bench_rate_16x4_cycles,64
che,bench_rate_16x5_cycles,80
che,bench_rate_16x6_cycles,96
che,cell_area_um2,14225
che,core_area_um2,40180.9
che,die_area_um2,42989
che,excepted_endpoints,15446
che,exceptions,14
che,hold_slack_ns,0.001044
che,max_delays_ns,0.94118
che,period_ns,0.94118
che,power_mw,76.8997
che,setup_slack_ns,0.00999
che,synth_cells,99615
che,timed_endpoints,76226
che,wire_length_um,561131
che_eco,bench_latency_cycles,149
che_eco,bench_minislot_cycles,256
che_eco,bench_one_row_latency_cycles,148
che_eco,bench_rate_16x3_cycles,48
che_eco,bench_rate_16x4_cycles,64
che_eco,bench_rate_16x5_cycles,80
che_eco,bench_rate_16x6_cycles,96
che_eco,cell_area_um2,14225.4
che_eco,core_area_um2,40180.9
che_eco,die_area_um2,42989
che_eco,excepted_endpoints,15444
che_eco,exceptions,15
che_eco,hold_slack_ns,0.001044
che_eco,max_delays_ns,0.94118
che_eco,period_ns,0.94118
che_eco,power_mw,76.8997
che_eco,setup_slack_ns,0.00999
che_eco,synth_cells,99323
che_eco,timed_endpoints,76221
che_eco,wire_length_um,561137
