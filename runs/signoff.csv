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
