name,figure,value
rrs_chan,bench_command_first_edge_max,16
rrs_chan,bench_command_first_edge_min,5
rrs_chan,bench_command_rate_pct,100
rrs_chan,bench_distinct_row_burst_cycles,13
rrs_chan,bench_estimate_sequence_reads,49
rrs_chan,bench_partition_burst_cycles,8
rrs_chan,bench_response_backlog_cycles,18
rrs_chan,bench_round_trip_cycles,8
rrs_chan,bench_round_trip_hazard_cycles,11
rrs_chan,bench_same_row_burst_cycles,13
rrs_chan,bench_stall_waiting_per_reset,1.4
rrs_chan,bench_sweep_waiting_per_reset,0.15
rrs_chan,bench_window_end_ns,3336.9
rrs_chan,bench_window_start_ns,836.9
rrs_chan,cell_area_um2,5421.95
rrs_chan,core_area_um2,17153.1
rrs_chan,die_area_um2,17962.6
rrs_chan,excepted_endpoints,4198
rrs_chan,exceptions,20
rrs_chan,hold_slack_ns,0.012859
rrs_chan,max_delays_ns,11.55
rrs_chan,period_ns,1.25
rrs_chan,power_mw,18.354
rrs_chan,setup_slack_ns,0.012964
rrs_chan,synth_cells,32630
rrs_chan,timed_endpoints,31036
rrs_chan,wire_length_um,233318
rrs_top,bench_command_first_edge_max,16
rrs_top,bench_command_first_edge_min,5
rrs_top,bench_command_rate_pct,100
rrs_top,bench_distinct_row_burst_cycles,13
rrs_top,bench_estimate_sequence_reads,49
rrs_top,bench_partition_burst_cycles,8
rrs_top,bench_response_backlog_cycles,18
rrs_top,bench_round_trip_cycles,8
rrs_top,bench_round_trip_hazard_cycles,11
rrs_top,bench_same_row_burst_cycles,13
rrs_top,bench_stall_waiting_per_reset,1.4
rrs_top,bench_sweep_waiting_per_reset,0.15
rrs_top,bench_window_end_ns,3336.9
rrs_top,bench_window_start_ns,836.9
rrs_top,cell_area_um2,4093.22
rrs_top,core_area_um2,187882
rrs_top,die_area_um2,188722
rrs_top,excepted_endpoints,1098
rrs_top,exceptions,10
rrs_top,hold_slack_ns,0.007368
rrs_top,max_delays_ns,2.8
rrs_top,period_ns,1.25
rrs_top,power_mw,153.498
rrs_top,setup_slack_ns,0.015944
rrs_top,synth_cells,22011
rrs_top,timed_endpoints,22217
rrs_top,wire_length_um,601395
rrs_top_eco,bench_command_first_edge_max,16
rrs_top_eco,bench_command_first_edge_min,5
rrs_top_eco,bench_command_rate_pct,100
rrs_top_eco,bench_distinct_row_burst_cycles,13
rrs_top_eco,bench_estimate_sequence_reads,49
rrs_top_eco,bench_partition_burst_cycles,8
rrs_top_eco,bench_response_backlog_cycles,18
rrs_top_eco,bench_round_trip_cycles,8
rrs_top_eco,bench_round_trip_hazard_cycles,11
rrs_top_eco,bench_same_row_burst_cycles,13
rrs_top_eco,bench_stall_waiting_per_reset,1.4
rrs_top_eco,bench_sweep_waiting_per_reset,0.15
rrs_top_eco,bench_window_end_ns,3336.9
rrs_top_eco,bench_window_start_ns,836.9
rrs_top_eco,cell_area_um2,4103.09
rrs_top_eco,core_area_um2,187882
rrs_top_eco,die_area_um2,188722
rrs_top_eco,eco_changed_cells_pct,0.739042
rrs_top_eco,excepted_endpoints,1098
rrs_top_eco,exceptions,10
rrs_top_eco,hold_slack_ns,0.00592
rrs_top_eco,max_delays_ns,2.8
rrs_top_eco,period_ns,1.25
rrs_top_eco,power_mw,153.523
rrs_top_eco,setup_slack_ns,0.012827
rrs_top_eco,synth_cells,22011
rrs_top_eco,timed_endpoints,22217
rrs_top_eco,wire_length_um,605014
