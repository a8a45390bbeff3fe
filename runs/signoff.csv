name,figure,value
cfar,bench_latency_cycles,39
cfar,bench_pixels_per_lane_cycle,1
cfar,cell_area_um2,10276.2
cfar,core_area_um2,24653.6
cfar,core_power_mw,41.8152
cfar,die_area_um2,44385.1
cfar,excepted_endpoints,4784
cfar,exceptions,8
cfar,hold_slack_ns,0.006245
cfar,max_delays_ns,5.7092
cfar,period_ns,0.7092
cfar,power_mw,133.672
cfar,setup_slack_ns,0.029338
cfar,synth_cells,58955
cfar,timed_endpoints,71456
cfar,wire_length_um,414736
cfar_1600,bench_latency_cycles,40
cfar_1600,bench_pixels_per_lane_cycle,1
cfar_1600,cell_area_um2,10595
cfar_1600,core_area_um2,24653.6
cfar_1600,die_area_um2,44385.1
cfar_1600,excepted_endpoints,4913
cfar_1600,exceptions,9
cfar_1600,hold_slack_ns,0.006564
cfar_1600,max_delays_ns,5.625
cfar_1600,period_ns,0.625
cfar_1600,power_mw,151.466
cfar_1600,setup_slack_ns,0.017291
cfar_1600,synth_cells,62072
cfar_1600,timed_endpoints,72024
cfar_1600,wire_length_um,413368
cfar_eco,bench_latency_cycles,39
cfar_eco,bench_pixels_per_lane_cycle,1
cfar_eco,cell_area_um2,10342.3
cfar_eco,core_area_um2,24653.6
cfar_eco,die_area_um2,44385.1
cfar_eco,excepted_endpoints,4912
cfar_eco,exceptions,8
cfar_eco,hold_slack_ns,0.005853
cfar_eco,max_delays_ns,5.7092
cfar_eco,period_ns,0.7092
cfar_eco,power_mw,133.731
cfar_eco,setup_slack_ns,0.029763
cfar_eco,synth_cells,59430
cfar_eco,timed_endpoints,71872
cfar_eco,wire_length_um,420181
cfar_metal,bench_latency_cycles,39
cfar_metal,bench_pixels_per_lane_cycle,1
cfar_metal,cell_area_um2,10419.1
cfar_metal,core_area_um2,24653.6
cfar_metal,die_area_um2,44385.1
cfar_metal,excepted_endpoints,4912
cfar_metal,exceptions,8
cfar_metal,hold_slack_ns,0.00631
cfar_metal,max_delays_ns,5.7092
cfar_metal,period_ns,0.7092
cfar_metal,power_mw,133.733
cfar_metal,setup_slack_ns,0.029732
cfar_metal,synth_cells,59450
cfar_metal,timed_endpoints,71872
cfar_metal,wire_length_um,420821
cfar_r14,bench_latency_cycles,39
cfar_r14,bench_pixels_per_lane_cycle,1
cfar_r14,cell_area_um2,10420.2
cfar_r14,core_area_um2,24653.6
cfar_r14,die_area_um2,44385.1
cfar_r14,excepted_endpoints,4913
cfar_r14,exceptions,9
cfar_r14,hold_slack_ns,0.006323
cfar_r14,max_delays_ns,5.7092
cfar_r14,period_ns,0.7092
cfar_r14,power_mw,133.733
cfar_r14,setup_slack_ns,0.029705
cfar_r14,synth_cells,59448
cfar_r14,timed_endpoints,71872
cfar_r14,wire_length_um,420912
cfar_spare,bench_latency_cycles,39
cfar_spare,bench_pixels_per_lane_cycle,1
cfar_spare,cell_area_um2,10419.1
cfar_spare,core_area_um2,24653.6
cfar_spare,die_area_um2,44385.1
cfar_spare,excepted_endpoints,4912
cfar_spare,exceptions,8
cfar_spare,hold_slack_ns,0.005975
cfar_spare,max_delays_ns,5.7092
cfar_spare,period_ns,0.7092
cfar_spare,power_mw,133.733
cfar_spare,setup_slack_ns,0.029732
cfar_spare,synth_cells,59430
cfar_spare,timed_endpoints,71872
cfar_spare,wire_length_um,420705
cfar_x1,bench_latency_cycles,40
cfar_x1,bench_pixels_per_lane_cycle,1.0003
cfar_x1,cell_area_um2,7037.78
cfar_x1,core_area_um2,28604.3
cfar_x1,die_area_um2,30084.2
cfar_x1,excepted_endpoints,4916
cfar_x1,exceptions,10
cfar_x1,hold_slack_ns,0.005144
cfar_x1,max_delays_ns,5.7092
cfar_x1,period_ns,0.7092
cfar_x1,power_mw,102
cfar_x1,setup_slack_ns,0.022485
cfar_x1,synth_cells,37979
cfar_x1,timed_endpoints,51856
cfar_x1,wire_length_um,313029
