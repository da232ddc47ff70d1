name,figure,value
mcs,bench_cycles,3864
mcs,bench_draw_per_group_meshlets_per_cycle,1
mcs,bench_latency_excess_cycles,0
mcs,bench_latency_excess_draw_ahead_cycles,0
mcs,bench_latency_excess_single_draw_cycles,0
mcs,bench_meshlets_per_lane_cycle,0.5
mcs,bench_virus_end_ns,2580.95
mcs,bench_virus_start_ns,814.545
mcs,cell_area_um2,17505.5
mcs,core_area_um2,45205.3
mcs,die_area_um2,46656
mcs,excepted_endpoints,1640
mcs,exceptions,18
mcs,hold_slack_ns,0.007158
mcs,max_delays_ns,0.689
mcs,period_ns,0.68965
mcs,power_mw,224.189
mcs,setup_slack_ns,0.007852
mcs,synth_cells,93026
mcs,timed_endpoints,75014
mcs,wire_length_um,956839
mcs-eco,bench_cycles,3864
mcs-eco,bench_draw_per_group_meshlets_per_cycle,1
mcs-eco,bench_latency_excess_cycles,0
mcs-eco,bench_latency_excess_draw_ahead_cycles,0
mcs-eco,bench_latency_excess_single_draw_cycles,0
mcs-eco,bench_meshlets_per_lane_cycle,0.5
mcs-eco,bench_virus_end_ns,2580.95
mcs-eco,bench_virus_start_ns,814.545
mcs-eco,cell_area_um2,17505.5
mcs-eco,core_area_um2,45205.3
mcs-eco,die_area_um2,46656
mcs-eco,excepted_endpoints,1640
mcs-eco,exceptions,18
mcs-eco,hold_slack_ns,0.007158
mcs-eco,max_delays_ns,0.689
mcs-eco,period_ns,0.68965
mcs-eco,power_mw,224.197
mcs-eco,setup_slack_ns,0.007852
mcs-eco,synth_cells,93426
mcs-eco,timed_endpoints,75016
mcs-eco,wire_length_um,957464
mcs-fast,bench_cycles,3863
mcs-fast,bench_draw_per_group_meshlets_per_cycle,1
mcs-fast,bench_latency_excess_cycles,0
mcs-fast,bench_latency_excess_draw_ahead_cycles,0
mcs-fast,bench_latency_excess_single_draw_cycles,0
mcs-fast,bench_meshlets_per_lane_cycle,0.5
mcs-fast,bench_virus_end_ns,2502.49
mcs-fast,bench_virus_start_ns,797.535
mcs-fast,cell_area_um2,17539.8
mcs-fast,core_area_um2,45205.3
mcs-fast,die_area_um2,46656
mcs-fast,excepted_endpoints,1640
mcs-fast,exceptions,18
mcs-fast,hold_slack_ns,0.001578
mcs-fast,ir_drop_scaled_pct,2.35955
mcs-fast,max_delays_ns,0.666
mcs-fast,period_ns,0.66667
mcs-fast,power_mw,237.374
mcs-fast,setup_slack_ns,0.004101
mcs-fast,synth_cells,93479
mcs-fast,timed_endpoints,75016
mcs-fast,wire_length_um,1.08289e+06
mcs-fast-b,bench_cycles,3863
mcs-fast-b,bench_draw_per_group_meshlets_per_cycle,1
mcs-fast-b,bench_latency_excess_cycles,0
mcs-fast-b,bench_latency_excess_draw_ahead_cycles,0
mcs-fast-b,bench_latency_excess_single_draw_cycles,0
mcs-fast-b,bench_meshlets_per_lane_cycle,0.5
mcs-fast-b,bench_virus_end_ns,2502.49
mcs-fast-b,bench_virus_start_ns,797.535
mcs-fast-b,cell_area_um2,17448
mcs-fast-b,core_area_um2,45205.3
mcs-fast-b,die_area_um2,46656
mcs-fast-b,excepted_endpoints,1640
mcs-fast-b,exceptions,18
mcs-fast-b,hold_slack_ns,0.009791
mcs-fast-b,ir_drop_scaled_pct,2.32629
mcs-fast-b,logic_power_mw,114.312
mcs-fast-b,max_delays_ns,0.666
mcs-fast-b,period_ns,0.66667
mcs-fast-b,power_mw,229.721
mcs-fast-b,setup_slack_ns,0.010906
mcs-fast-b,synth_cells,93426
mcs-fast-b,timed_endpoints,75020
mcs-fast-b,wire_length_um,980807
mcs-reset-eco,bench_cycles,3863
mcs-reset-eco,bench_draw_per_group_meshlets_per_cycle,1
mcs-reset-eco,bench_latency_excess_cycles,0
mcs-reset-eco,bench_latency_excess_draw_ahead_cycles,0
mcs-reset-eco,bench_latency_excess_single_draw_cycles,0
mcs-reset-eco,bench_meshlets_per_lane_cycle,0.5
mcs-reset-eco,bench_virus_end_ns,2502.49
mcs-reset-eco,bench_virus_start_ns,797.535
mcs-reset-eco,cell_area_um2,17449.7
mcs-reset-eco,core_area_um2,45205.3
mcs-reset-eco,die_area_um2,46656
mcs-reset-eco,excepted_endpoints,1640
mcs-reset-eco,exceptions,18
mcs-reset-eco,hold_slack_ns,0.009791
mcs-reset-eco,ir_drop_scaled_pct,2.32644
mcs-reset-eco,logic_power_mw,114.318
mcs-reset-eco,max_delays_ns,0.666
mcs-reset-eco,period_ns,0.66667
mcs-reset-eco,power_mw,229.728
mcs-reset-eco,setup_slack_ns,0.012434
mcs-reset-eco,synth_cells,92519
mcs-reset-eco,timed_endpoints,75020
mcs-reset-eco,wire_length_um,981317
