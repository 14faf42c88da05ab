name,figure,value
vsf,bench_age_first_out_cycles,12931
vsf,bench_age_out_cycles,4731
vsf,bench_apply_handshake_cycles,48
vsf,bench_cycles,10490
vsf,bench_hold_age_first_out_cycles,15381
vsf,bench_line_points_per_cycle,4
vsf,bench_one_bank_evicting_ops_per_cycle,0.895
vsf,bench_one_bank_ops_per_cycle,1
vsf,bench_plane_points_per_cycle,4
vsf,bench_points_per_cycle,3.441
vsf,bench_points_per_voxel,2.12
vsf,bench_reset_ready_cycles,141
vsf,bench_snapshot_handshake_cycles,30
vsf,bench_spill_fraction,0.98
vsf,bench_split_points_per_cycle,3.206
vsf,bench_window_1_keys_points_per_cycle,3.23
vsf,bench_window_2_keys_points_per_cycle,3.23
vsf,bench_window_3_keys_points_per_cycle,3.23
vsf,bench_window_4_keys_points_per_cycle,3.23
vsf,cell_area_um2,15008.8
vsf,core_area_um2,32796.8
vsf,die_area_um2,34414.6
vsf,excepted_endpoints,1686
vsf,exceptions,17
vsf,hold_slack_ns,0.002683
vsf,max_delays_ns,5.952
vsf,period_ns,0.952
vsf,power_mw,114.776
vsf,setup_slack_ns,0.024586
vsf,synth_cells,84933
vsf,timed_endpoints,76175
vsf,wire_length_um,696685
vsf_1150,bench_age_first_out_cycles,12931
vsf_1150,bench_age_out_cycles,4749
vsf_1150,bench_apply_handshake_cycles,52
vsf_1150,bench_cycles,10531
vsf_1150,bench_hold_age_first_out_cycles,14759
vsf_1150,bench_line_points_per_cycle,4
vsf_1150,bench_one_bank_evicting_ops_per_cycle,0.895
vsf_1150,bench_one_bank_ops_per_cycle,1
vsf_1150,bench_plane_points_per_cycle,4
vsf_1150,bench_points_per_cycle,3.441
vsf_1150,bench_points_per_voxel,2.12
vsf_1150,bench_reset_ready_cycles,141
vsf_1150,bench_snapshot_handshake_cycles,31
vsf_1150,bench_spill_fraction,0.98
vsf_1150,bench_split_points_per_cycle,3.206
vsf_1150,bench_window_1_keys_points_per_cycle,3.23
vsf_1150,bench_window_2_keys_points_per_cycle,3.23
vsf_1150,bench_window_3_keys_points_per_cycle,3.23
vsf_1150,bench_window_4_keys_points_per_cycle,3.23
vsf_1150,cell_area_um2,15085.8
vsf_1150,core_area_um2,32796.8
vsf_1150,die_area_um2,34414.6
vsf_1150,excepted_endpoints,1686
vsf_1150,exceptions,17
vsf_1150,hold_slack_ns,0.007768
vsf_1150,max_delays_ns,5.868
vsf_1150,period_ns,0.868
vsf_1150,power_mw,122.893
vsf_1150,setup_slack_ns,0.026396
vsf_1150,synth_cells,85222
vsf_1150,timed_endpoints,76175
vsf_1150,wire_length_um,679299
vsf_1150_power,bench_age_first_out_cycles,12848
vsf_1150_power,bench_age_out_cycles,4803
vsf_1150_power,bench_apply_handshake_cycles,52
vsf_1150_power,bench_cycles,10531
vsf_1150_power,bench_hold_age_first_out_cycles,15333
vsf_1150_power,bench_line_points_per_cycle,4
vsf_1150_power,bench_one_bank_evicting_ops_per_cycle,0.895
vsf_1150_power,bench_one_bank_ops_per_cycle,1
vsf_1150_power,bench_plane_points_per_cycle,4
vsf_1150_power,bench_points_per_cycle,3.441
vsf_1150_power,bench_points_per_voxel,2.12
vsf_1150_power,bench_reset_ready_cycles,141
vsf_1150_power,bench_snapshot_handshake_cycles,33
vsf_1150_power,bench_spill_fraction,0.98
vsf_1150_power,bench_split_points_per_cycle,3.206
vsf_1150_power,bench_window_1_keys_points_per_cycle,3.23
vsf_1150_power,bench_window_2_keys_points_per_cycle,3.23
vsf_1150_power,bench_window_3_keys_points_per_cycle,3.23
vsf_1150_power,bench_window_4_keys_points_per_cycle,3.23
vsf_1150_power,cell_area_um2,15199.4
vsf_1150_power,core_area_um2,32796.8
vsf_1150_power,die_area_um2,34414.6
vsf_1150_power,excepted_endpoints,1686
vsf_1150_power,exceptions,17
vsf_1150_power,hold_slack_ns,0.006429
vsf_1150_power,max_delays_ns,5.868
vsf_1150_power,period_ns,0.868
vsf_1150_power,power_mw,102.361
vsf_1150_power,setup_slack_ns,0.017495
vsf_1150_power,synth_cells,80715
vsf_1150_power,timed_endpoints,77553
vsf_1150_power,wire_length_um,672189
vsf_1150_spares,bench_age_first_out_cycles,12931
vsf_1150_spares,bench_age_out_cycles,4749
vsf_1150_spares,bench_apply_handshake_cycles,52
vsf_1150_spares,bench_cycles,10531
vsf_1150_spares,bench_hold_age_first_out_cycles,14759
vsf_1150_spares,bench_line_points_per_cycle,4
vsf_1150_spares,bench_one_bank_evicting_ops_per_cycle,0.895
vsf_1150_spares,bench_one_bank_ops_per_cycle,1
vsf_1150_spares,bench_plane_points_per_cycle,4
vsf_1150_spares,bench_points_per_cycle,3.441
vsf_1150_spares,bench_points_per_voxel,2.12
vsf_1150_spares,bench_reset_ready_cycles,141
vsf_1150_spares,bench_snapshot_handshake_cycles,31
vsf_1150_spares,bench_spill_fraction,0.98
vsf_1150_spares,bench_split_points_per_cycle,3.206
vsf_1150_spares,bench_window_1_keys_points_per_cycle,3.23
vsf_1150_spares,bench_window_2_keys_points_per_cycle,3.23
vsf_1150_spares,bench_window_3_keys_points_per_cycle,3.23
vsf_1150_spares,bench_window_4_keys_points_per_cycle,3.23
vsf_1150_spares,cell_area_um2,15240.2
vsf_1150_spares,core_area_um2,32796.8
vsf_1150_spares,die_area_um2,34414.6
vsf_1150_spares,excepted_endpoints,1686
vsf_1150_spares,exceptions,17
vsf_1150_spares,hold_slack_ns,0.005321
vsf_1150_spares,max_delays_ns,5.868
vsf_1150_spares,period_ns,0.868
vsf_1150_spares,power_mw,123.415
vsf_1150_spares,setup_slack_ns,0.02113
vsf_1150_spares,synth_cells,85222
vsf_1150_spares,timed_endpoints,76379
vsf_1150_spares,wire_length_um,688801
vsf_eco1,bench_age_first_out_cycles,12931
vsf_eco1,bench_age_out_cycles,4731
vsf_eco1,bench_apply_handshake_cycles,48
vsf_eco1,bench_cycles,10490
vsf_eco1,bench_hold_age_first_out_cycles,15381
vsf_eco1,bench_line_points_per_cycle,4
vsf_eco1,bench_one_bank_evicting_ops_per_cycle,0.895
vsf_eco1,bench_one_bank_ops_per_cycle,1
vsf_eco1,bench_plane_points_per_cycle,4
vsf_eco1,bench_points_per_cycle,3.441
vsf_eco1,bench_points_per_voxel,2.12
vsf_eco1,bench_reset_ready_cycles,141
vsf_eco1,bench_snapshot_handshake_cycles,30
vsf_eco1,bench_spill_fraction,0.98
vsf_eco1,bench_split_points_per_cycle,3.206
vsf_eco1,bench_window_1_keys_points_per_cycle,3.23
vsf_eco1,bench_window_2_keys_points_per_cycle,3.23
vsf_eco1,bench_window_3_keys_points_per_cycle,3.23
vsf_eco1,bench_window_4_keys_points_per_cycle,3.23
vsf_eco1,cell_area_um2,15010.5
vsf_eco1,core_area_um2,32796.8
vsf_eco1,die_area_um2,34414.6
vsf_eco1,excepted_endpoints,1686
vsf_eco1,exceptions,17
vsf_eco1,hold_slack_ns,0.002894
vsf_eco1,max_delays_ns,5.952
vsf_eco1,period_ns,0.952
vsf_eco1,power_mw,114.781
vsf_eco1,setup_slack_ns,0.024585
vsf_eco1,synth_cells,84924
vsf_eco1,timed_endpoints,76175
vsf_eco1,wire_length_um,696910
vsf_eco2,bench_age_first_out_cycles,12931
vsf_eco2,bench_age_out_cycles,4749
vsf_eco2,bench_apply_handshake_cycles,52
vsf_eco2,bench_cycles,10531
vsf_eco2,bench_hold_age_first_out_cycles,14759
vsf_eco2,bench_line_points_per_cycle,4
vsf_eco2,bench_one_bank_evicting_ops_per_cycle,0.895
vsf_eco2,bench_one_bank_ops_per_cycle,1
vsf_eco2,bench_plane_points_per_cycle,4
vsf_eco2,bench_points_per_cycle,3.441
vsf_eco2,bench_points_per_voxel,2.12
vsf_eco2,bench_reset_ready_cycles,141
vsf_eco2,bench_snapshot_handshake_cycles,31
vsf_eco2,bench_spill_fraction,0.98
vsf_eco2,bench_split_points_per_cycle,3.206
vsf_eco2,bench_window_1_keys_points_per_cycle,3.23
vsf_eco2,bench_window_2_keys_points_per_cycle,3.23
vsf_eco2,bench_window_3_keys_points_per_cycle,3.23
vsf_eco2,bench_window_4_keys_points_per_cycle,3.23
vsf_eco2,cell_area_um2,15240.2
vsf_eco2,core_area_um2,32796.8
vsf_eco2,die_area_um2,34414.6
vsf_eco2,excepted_endpoints,1686
vsf_eco2,exceptions,17
vsf_eco2,hold_slack_ns,0.005321
vsf_eco2,max_delays_ns,5.868
vsf_eco2,period_ns,0.868
vsf_eco2,power_mw,123.419
vsf_eco2,setup_slack_ns,0.020157
vsf_eco2,synth_cells,84956
vsf_eco2,timed_endpoints,76379
vsf_eco2,wire_length_um,689196
