name,figure,value
rsq_bank,bench_cells_in_per_cycle,1
rsq_bank,bench_cells_out_per_cycle,0.9962
rsq_bank,bench_cycles,5593
rsq_bank,bench_idle_latency_cycles,25
rsq_bank,cell_area_um2,4266.2
rsq_bank,core_area_um2,19435
rsq_bank,die_area_um2,20692.9
rsq_bank,excepted_endpoints,0
rsq_bank,exceptions,1
rsq_bank,hold_slack_ns,0.005098
rsq_bank,period_ns,1.136
rsq_bank,power_mw,66.7978
rsq_bank,setup_slack_ns,0.008083
rsq_bank,synth_cells,15966
rsq_bank,timed_endpoints,25625
rsq_bank,wire_length_um,310482
rsq_cal,bench_cells_in_per_cycle,1
rsq_cal,bench_cells_out_per_cycle,0.9962
rsq_cal,bench_clamp_burst_change_per_cycle,-0.0018
rsq_cal,bench_clamp_bursts_longest_wait_cycles,64
rsq_cal,bench_clamp_bursts_lowest_per_cycle,0.9975
rsq_cal,bench_clamp_cells_in_per_cycle,1
rsq_cal,bench_clamp_cells_out_per_cycle,0.9984
rsq_cal,bench_clamp_room_lowest_per_cycle,0.9986
rsq_cal,bench_cycles,5593
rsq_cal,bench_delay_drift_lowest_per_cycle,0.9992
rsq_cal,bench_delay_rise_late_cells,0
rsq_cal,bench_delay_rise_packets_out,10
rsq_cal,bench_drained_merge_cycles,8
rsq_cal,bench_guard_late_cells,0
rsq_cal,bench_hold_jump_clamped_cells,0
rsq_cal,bench_hold_jump_late_cells,0
rsq_cal,bench_idle_latency_cycles,25
rsq_cal,bench_idle_merge_cycles,8
rsq_cal,bench_idle_out_cycles,50
rsq_cal,bench_idle_plane_clamped_cells,0
rsq_cal,bench_idle_plane_lag_stall_cycles,13739
rsq_cal,bench_idle_plane_late_cells,0
rsq_cal,bench_late_between_discarded_cells,0
rsq_cal,bench_late_between_late_cells,16
rsq_cal,bench_late_between_packets_lost,0
rsq_cal,bench_late_both_late_cells,22
rsq_cal,bench_late_both_packets_lost,0
rsq_cal,bench_late_insert_discarded_cells,0
rsq_cal,bench_late_insert_late_cells,18
rsq_cal,bench_late_insert_packets_lost,0
rsq_cal,bench_late_order_fewest_cells_behind,10
rsq_cal,bench_late_order_late_cells,32
rsq_cal,bench_late_order_packets_lost,0
rsq_cal,bench_late_pair_late_cells,11
rsq_cal,bench_late_pair_packets_lost,0
rsq_cal,bench_late_place_most_waiting,16
rsq_cal,bench_late_place_pairs_out_of_order,0
rsq_cal,bench_late_run_late_cells,24
rsq_cal,bench_late_run_packets_lost,0
rsq_cal,bench_late_sort_lag_stall_cycles,786
rsq_cal,bench_late_sort_late_cells,218
rsq_cal,bench_late_sort_most_waiting,16
rsq_cal,bench_late_sort_packets_lost,0
rsq_cal,bench_offset_late_cells,0
rsq_cal,bench_raise_order_late_cells,0
rsq_cal,bench_raise_walk_late_cells,6
rsq_cal,bench_raise_walk_packets_lost,0
rsq_cal,bench_resume_clamped_cells,0
rsq_cal,bench_resume_late_cells,0
rsq_cal,bench_resume_peak_occupancy,1024
rsq_cal,bench_slot_hold_clamped_cells,0
rsq_cal,bench_slot_hold_lag_stall_cycles,0
rsq_cal,bench_slot_hold_late_cells,0
rsq_cal,bench_slot_hold_peak_occupancy,1024
rsq_cal,bench_stale_late_cells,0
rsq_cal,bench_window_discarded_cells,0
rsq_cal,bench_window_hold_clamped_cells,0
rsq_cal,bench_window_hold_late_cells,0
rsq_cal,bench_window_raise_late_cells,0
rsq_cal,bench_window_raise_packets_lost,0
rsq_cal,cell_area_um2,5649.84
rsq_cal,core_area_um2,14078.9
rsq_cal,die_area_um2,15206.1
rsq_cal,excepted_endpoints,0
rsq_cal,exceptions,1
rsq_cal,hold_slack_ns,0.001065
rsq_cal,period_ns,1.136
rsq_cal,power_mw,72.9146
rsq_cal,setup_slack_ns,0.014548
rsq_cal,synth_cells,31625
rsq_cal,timed_endpoints,27583
rsq_cal,wire_length_um,229677
rsq_top,bench_cells_in_per_cycle,1
rsq_top,bench_cells_out_per_cycle,0.9962
rsq_top,bench_clamp_cells_in_per_cycle,1
rsq_top,bench_clamp_cells_out_per_cycle,0.9984
rsq_top,bench_cycles,5591
rsq_top,bench_idle_latency_cycles,21
rsq_top,cell_area_um2,8701.37
rsq_top,core_area_um2,172620
rsq_top,die_area_um2,176403
rsq_top,excepted_endpoints,0
rsq_top,exceptions,1
rsq_top,hold_slack_ns,-0.137916
rsq_top,period_ns,1.136
rsq_top,power_mw,393.514
rsq_top,setup_slack_ns,-0.460072
rsq_top,synth_cells,24324
rsq_top,timed_endpoints,47806
rsq_top,wire_length_um,2.46053e+06
