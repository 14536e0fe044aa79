name,figure,value
lpm_engine,bench_cycles,3819
lpm_engine,bench_engine_misses_per_cycle,1
lpm_engine,cell_area_um2,1502.64
lpm_engine,core_area_um2,15724.9
lpm_engine,die_area_um2,16292.3
lpm_engine,excepted_endpoints,0
lpm_engine,exceptions,3
lpm_engine,hold_slack_ns,0.002095
lpm_engine,period_ns,0.889
lpm_engine,power_mw,86.9314
lpm_engine,setup_slack_ns,0.018164
lpm_engine,synth_cells,7864
lpm_engine,timed_endpoints,8813
lpm_engine,wire_length_um,189485
lpm_lane,bench_cycles,9506
lpm_lane,cell_area_um2,3024.8
lpm_lane,core_area_um2,8047.23
lpm_lane,die_area_um2,8444.74
lpm_lane,excepted_endpoints,0
lpm_lane,exceptions,3
lpm_lane,hold_slack_ns,0.007387
lpm_lane,period_ns,0.889
lpm_lane,power_mw,34.1408
lpm_lane,setup_slack_ns,0.020785
lpm_lane,synth_cells,19178
lpm_lane,timed_endpoints,13717
lpm_lane,wire_length_um,191125
lpm_lane_eco,bench_cycles,9506
lpm_lane_eco,cell_area_um2,3142.28
lpm_lane_eco,core_area_um2,8047.23
lpm_lane_eco,die_area_um2,8444.74
lpm_lane_eco,excepted_endpoints,0
lpm_lane_eco,exceptions,3
lpm_lane_eco,hold_slack_ns,0.003149
lpm_lane_eco,period_ns,0.889
lpm_lane_eco,power_mw,34.3805
lpm_lane_eco,setup_slack_ns,0.00804
lpm_lane_eco,synth_cells,19756
lpm_lane_eco,timed_endpoints,14105
lpm_lane_eco,wire_length_um,202859
lpm_top,bench_cycles,33858
lpm_top,bench_hit_lookups_per_cycle,3.5
lpm_top,bench_top_misses_per_cycle,1
lpm_top,cell_area_um2,2441.45
lpm_top,core_area_um2,60005.2
lpm_top,die_area_um2,62257.8
lpm_top,excepted_endpoints,180
lpm_top,exceptions,16
lpm_top,hold_slack_ns,0.005952
lpm_top,max_delays_ns,4.889
lpm_top,period_ns,0.889
lpm_top,power_mw,227.73
lpm_top,setup_slack_ns,0.019091
lpm_top,synth_cells,12578
lpm_top,timed_endpoints,15956
lpm_top,wire_length_um,161900
lpm_top_eco,bench_cycles,33858
lpm_top_eco,bench_hit_lookups_per_cycle,3.5
lpm_top_eco,bench_top_misses_per_cycle,1
lpm_top_eco,cell_area_um2,2441.45
lpm_top_eco,core_area_um2,60005.2
lpm_top_eco,die_area_um2,62257.8
lpm_top_eco,excepted_endpoints,180
lpm_top_eco,exceptions,16
lpm_top_eco,hold_slack_ns,0.001859
lpm_top_eco,max_delays_ns,4.889
lpm_top_eco,period_ns,0.889
lpm_top_eco,power_mw,228.697
lpm_top_eco,setup_slack_ns,0.020802
lpm_top_eco,synth_cells,12578
lpm_top_eco,timed_endpoints,15956
lpm_top_eco,wire_length_um,161900
