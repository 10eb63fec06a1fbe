name,figure,value
fd_slice,aspect_ratio,1.22781
fd_slice,bench_bank_queue_depth,5
fd_slice,bench_cycles,4308
fd_slice,bench_sustained_rate,6.418
fd_slice,bench_two_port_rate,2
fd_slice,bench_update_to_queue_cycles,8
fd_slice,bench_window_end_ns,3161.2
fd_slice,bench_window_start_ns,662.2
fd_slice,cell_area_um2,4681.32
fd_slice,core_area_um2,12038.6
fd_slice,die_area_um2,12519.9
fd_slice,excepted_endpoints,0
fd_slice,exceptions,2
fd_slice,hold_slack_ns,0.007144
fd_slice,period_ns,0.833
fd_slice,power_mw,49.9091
fd_slice,setup_slack_ns,0.006004
fd_slice,synth_cells,20793
fd_slice,timed_endpoints,45889
fd_slice,wire_length_um,218242
fd_top,aspect_ratio,1.05268
fd_top,bench_bank_queue_depth,5
fd_top,bench_cycles,4308
fd_top,bench_sustained_rate,6.418
fd_top,bench_two_port_rate,2
fd_top,bench_update_to_queue_cycles,8
fd_top,bench_window_end_ns,3161.2
fd_top,bench_window_start_ns,662.2
fd_top,cell_area_um2,6462.67
fd_top,core_area_um2,81192.9
fd_top,die_area_um2,82428.9
fd_top,excepted_endpoints,318
fd_top,exceptions,7
fd_top,hold_slack_ns,0.002641
fd_top,max_delays_ns,0.833
fd_top,period_ns,0.833
fd_top,power_mw,262.053
fd_top,setup_slack_ns,0.003239
fd_top,sustained_rate_margin,0.418
fd_top,synth_cells,25648
fd_top,timed_endpoints,56354
fd_top,wire_length_um,449102
