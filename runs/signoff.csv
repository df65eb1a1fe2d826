name,figure,value
dmu,bench_hit_latency_cycles,12
dmu,bench_rows_per_cycle,0.9982
dmu,cell_area_um2,4008.39
dmu,core_area_um2,97082.1
dmu,die_area_um2,97418.9
dmu,excepted_endpoints,8
dmu,exceptions,6
dmu,hold_slack_ns,0.002412
dmu,max_delays_ns,10.943
dmu,period_ns,0.943
dmu,power_mw,199.441
dmu,setup_slack_ns,-0.079574
dmu,synth_cells,22580
dmu,timed_endpoints,27660
dmu,wire_length_um,607535
dmu_b1,bench_hit_latency_cycles,12
dmu_b1,bench_rows_per_cycle,0.9982
dmu_b1,cell_area_um2,4008.39
dmu_b1,core_area_um2,97082.1
dmu_b1,die_area_um2,97418.9
dmu_b1,excepted_endpoints,8
dmu_b1,exceptions,6
dmu_b1,hold_slack_ns,-0.00836
dmu_b1,max_delays_ns,10.943
dmu_b1,period_ns,0.943
dmu_b1,power_mw,199.439
dmu_b1,setup_slack_ns,-0.079263
dmu_b1,synth_cells,22549
dmu_b1,timed_endpoints,27666
dmu_b1,wire_length_um,608421
dmu_tile,bench_hit_latency_cycles,5
dmu_tile,bench_rows_per_cycle,1
dmu_tile,cell_area_um2,4064.09
dmu_tile,core_area_um2,18812.9
dmu_tile,die_area_um2,19110.3
dmu_tile,excepted_endpoints,0
dmu_tile,exceptions,2
dmu_tile,hold_slack_ns,0.004877
dmu_tile,period_ns,0.943
dmu_tile,power_mw,31.4489
dmu_tile,setup_slack_ns,0.006731
dmu_tile,synth_cells,26201
dmu_tile,timed_endpoints,17168
dmu_tile,wire_length_um,240087
dmu_tile_b1,bench_hit_latency_cycles,5
dmu_tile_b1,bench_rows_per_cycle,1
dmu_tile_b1,cell_area_um2,4064.09
dmu_tile_b1,core_area_um2,18812.9
dmu_tile_b1,die_area_um2,19110.3
dmu_tile_b1,excepted_endpoints,0
dmu_tile_b1,exceptions,2
dmu_tile_b1,hold_slack_ns,0.004451
dmu_tile_b1,period_ns,0.943
dmu_tile_b1,power_mw,31.4477
dmu_tile_b1,setup_slack_ns,0.006731
dmu_tile_b1,synth_cells,26262
dmu_tile_b1,timed_endpoints,17168
dmu_tile_b1,wire_length_um,240191
