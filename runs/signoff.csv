name,figure,value
gamboge_idx,bench_galois_tile_interval,154
gamboge_idx,bench_tile_interval,128
gamboge_idx,bench_traffic_end_ns,3270
gamboge_idx,bench_traffic_start_ns,695
gamboge_idx,bench_turnaround_cycles,15
gamboge_idx,cell_area_um2,5577.45
gamboge_idx,core_area_um2,58492.6
gamboge_idx,die_area_um2,59719.7
gamboge_idx,excepted_endpoints,3714
gamboge_idx,exceptions,15
gamboge_idx,hold_slack_ns,0.00521
gamboge_idx,max_delays_ns,11
gamboge_idx,multicycles,-1
gamboge_idx,period_ns,1
gamboge_idx,power_mw,277.136
gamboge_idx,setup_slack_ns,0.018723
gamboge_idx,synth_cells,31160
gamboge_idx,timed_endpoints,31527
gamboge_idx,wire_length_um,552607
idx_port,bench_galois_tile_interval,154
idx_port,bench_tile_interval,128
idx_port,bench_traffic_end_ns,3270
idx_port,bench_traffic_start_ns,695
idx_port,bench_turnaround_cycles,15
idx_port,cell_area_um2,3585.66
idx_port,core_area_um2,7287.61
idx_port,die_area_um2,7668
idx_port,excepted_endpoints,1948
idx_port,exceptions,17
idx_port,hold_slack_ns,0.008699
idx_port,max_delays_ns,11
idx_port,multicycles,-1
idx_port,period_ns,1
idx_port,power_mw,32.719
idx_port,setup_slack_ns,0.010858
idx_port,synth_cells,22963
idx_port,timed_endpoints,17916
idx_port,wire_length_um,120400
