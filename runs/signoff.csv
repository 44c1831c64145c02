name,figure,value
wmc_tile,bench_first_line_latency,13
wmc_tile,bench_lone_tile_interval,10.5
wmc_tile,bench_port_occupancy,100
wmc_tile,bench_sort_width,8
wmc_tile,bench_transpose_interval,16.5
wmc_tile,bench_transpose_return_cycles,16
wmc_tile,bench_warp_interval,4
wmc_tile,cell_area_um2,9157.09
wmc_tile,core_area_um2,17831.5
wmc_tile,die_area_um2,18414.8
wmc_tile,excepted_endpoints,0
wmc_tile,exceptions,2
wmc_tile,hold_slack_ns,0.003025
wmc_tile,period_ns,0.943
wmc_tile,power_mw,14.777
wmc_tile,setup_slack_ns,0.001657
wmc_tile,synth_cells,49723
wmc_tile,timed_endpoints,49082
wmc_tile,wire_length_um,461953
wmc_tile_g112,bench_first_line_latency,13
wmc_tile_g112,bench_lone_tile_interval,10.5
wmc_tile_g112,bench_port_occupancy,100
wmc_tile_g112,bench_sort_width,8
wmc_tile_g112,bench_transpose_interval,16.5
wmc_tile_g112,bench_transpose_return_cycles,16
wmc_tile_g112,bench_warp_interval,4
wmc_tile_g112,cell_area_um2,9247.9
wmc_tile_g112,core_area_um2,17831.5
wmc_tile_g112,die_area_um2,18414.8
wmc_tile_g112,excepted_endpoints,0
wmc_tile_g112,exceptions,2
wmc_tile_g112,hold_slack_ns,0.004066
wmc_tile_g112,period_ns,0.892
wmc_tile_g112,power_mw,16.4091
wmc_tile_g112,setup_slack_ns,0.004543
wmc_tile_g112,synth_cells,49803
wmc_tile_g112,timed_endpoints,49082
wmc_tile_g112,wire_length_um,466993
wmc_top,bench_first_line_latency,13
wmc_top,bench_lone_tile_interval,10.5
wmc_top,bench_port_occupancy,100
wmc_top,bench_sort_width,8
wmc_top,bench_transpose_interval,16.5
wmc_top,bench_transpose_return_cycles,16
wmc_top,bench_warp_interval,4
wmc_top,cell_area_um2,3944.4
wmc_top,core_area_um2,186104
wmc_top,die_area_um2,189855
wmc_top,excepted_endpoints,2080
wmc_top,exceptions,16
wmc_top,hold_slack_ns,0.003534
wmc_top,max_delays_ns,10.943
wmc_top,period_ns,0.943
wmc_top,power_mw,139.079
wmc_top,setup_slack_ns,0.035319
wmc_top,synth_cells,11474
wmc_top,timed_endpoints,39350
wmc_top,warp_rate,32
wmc_top,wire_length_um,671931
wmc_top_eco,bench_first_line_latency,13
wmc_top_eco,bench_lone_tile_interval,10.5
wmc_top_eco,bench_port_occupancy,100
wmc_top_eco,bench_sort_width,8
wmc_top_eco,bench_transpose_interval,16.5
wmc_top_eco,bench_transpose_return_cycles,16
wmc_top_eco,bench_warp_interval,4
wmc_top_eco,cell_area_um2,3990.52
wmc_top_eco,core_area_um2,186104
wmc_top_eco,die_area_um2,189855
wmc_top_eco,excepted_endpoints,3928
wmc_top_eco,exceptions,16
wmc_top_eco,hold_slack_ns,0.003534
wmc_top_eco,max_delays_ns,10.943
wmc_top_eco,period_ns,0.943
wmc_top_eco,power_mw,139.094
wmc_top_eco,setup_slack_ns,0.035264
wmc_top_eco,synth_cells,11612
wmc_top_eco,timed_endpoints,39350
wmc_top_eco,warp_rate,32
wmc_top_eco,wire_length_um,675988
wmc_top_g112,bench_first_line_latency,13
wmc_top_g112,bench_lone_tile_interval,10.5
wmc_top_g112,bench_port_occupancy,100
wmc_top_g112,bench_sort_width,8
wmc_top_g112,bench_transpose_interval,16.5
wmc_top_g112,bench_transpose_return_cycles,16
wmc_top_g112,bench_warp_interval,4
wmc_top_g112,cell_area_um2,3982.32
wmc_top_g112,core_area_um2,186104
wmc_top_g112,die_area_um2,189855
wmc_top_g112,excepted_endpoints,3928
wmc_top_g112,exceptions,16
wmc_top_g112,hold_slack_ns,0.004022
wmc_top_g112,max_delays_ns,10.892
wmc_top_g112,period_ns,0.892
wmc_top_g112,power_mw,153.09
wmc_top_g112,setup_slack_ns,0.027017
wmc_top_g112,synth_cells,11414
wmc_top_g112,timed_endpoints,39350
wmc_top_g112,warp_rate,32
wmc_top_g112,wire_length_um,662758
