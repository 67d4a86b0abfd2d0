name,figure,value
baroque_iq,bench_cascade_latency_cycles,15
baroque_iq,bench_cycles,2377
baroque_iq,bench_dispatch_to_issue_cycles,8
baroque_iq,bench_head_loop_cycles,1
baroque_iq,bench_issue_per_cycle,7.899
baroque_iq,bench_power_from_ns,1223.12
baroque_iq,bench_power_issue_per_cycle,8
baroque_iq,bench_power_overtaking_ops,8088
baroque_iq,bench_power_passed_by_depth_ops,2674
baroque_iq,bench_power_passed_by_double_depth_ops,2652
baroque_iq,bench_power_tile_least_passed_by_double_depth,331
baroque_iq,bench_power_to_ns,2888.12
baroque_iq,bench_power_window_cycles,1332
baroque_iq,bench_wakeup_cycles,4
baroque_iq,cell_area_um2,6702.75
baroque_iq,core_area_um2,31908
baroque_iq,die_area_um2,117519
baroque_iq,excepted_endpoints,90
baroque_iq,exceptions,21
baroque_iq,hold_slack_ns,0.007635
baroque_iq,max_delays_ns,1.25
baroque_iq,period_ns,1.25
baroque_iq,power_mw,144.127
baroque_iq,setup_slack_ns,0.085531
baroque_iq,synth_cells,27313
baroque_iq,timed_endpoints,58373
baroque_iq,wire_length_um,1.00065e+06
baroque_iq_eco,bench_cascade_latency_cycles,15
baroque_iq_eco,bench_cycles,2377
baroque_iq_eco,bench_dispatch_to_issue_cycles,8
baroque_iq_eco,bench_head_loop_cycles,1
baroque_iq_eco,bench_issue_per_cycle,7.899
baroque_iq_eco,bench_power_from_ns,1223.12
baroque_iq_eco,bench_power_issue_per_cycle,8
baroque_iq_eco,bench_power_overtaking_ops,8088
baroque_iq_eco,bench_power_passed_by_depth_ops,2674
baroque_iq_eco,bench_power_passed_by_double_depth_ops,2652
baroque_iq_eco,bench_power_tile_least_passed_by_double_depth,331
baroque_iq_eco,bench_power_to_ns,2888.12
baroque_iq_eco,bench_power_window_cycles,1332
baroque_iq_eco,bench_wakeup_cycles,4
baroque_iq_eco,cell_area_um2,6776.55
baroque_iq_eco,core_area_um2,31908
baroque_iq_eco,die_area_um2,117519
baroque_iq_eco,excepted_endpoints,90
baroque_iq_eco,exceptions,21
baroque_iq_eco,hold_slack_ns,0.004517
baroque_iq_eco,max_delays_ns,1.25
baroque_iq_eco,period_ns,1.25
baroque_iq_eco,power_mw,144.384
baroque_iq_eco,setup_slack_ns,0.138409
baroque_iq_eco,synth_cells,27313
baroque_iq_eco,timed_endpoints,58369
baroque_iq_eco,wire_length_um,999522
iq_tile,bench_cascade_latency_cycles,15
iq_tile,bench_cycles,2377
iq_tile,bench_dispatch_to_issue_cycles,8
iq_tile,bench_head_loop_cycles,1
iq_tile,bench_issue_per_cycle,7.899
iq_tile,bench_power_from_ns,1223.12
iq_tile,bench_power_issue_per_cycle,8
iq_tile,bench_power_overtaking_ops,8088
iq_tile,bench_power_passed_by_depth_ops,2674
iq_tile,bench_power_passed_by_double_depth_ops,2652
iq_tile,bench_power_tile_least_passed_by_double_depth,331
iq_tile,bench_power_to_ns,2888.12
iq_tile,bench_power_window_cycles,1332
iq_tile,bench_wakeup_cycles,4
iq_tile,cell_area_um2,6140.56
iq_tile,core_area_um2,9192.4
iq_tile,die_area_um2,9706.78
iq_tile,excepted_endpoints,0
iq_tile,exceptions,2
iq_tile,hold_slack_ns,0.008581
iq_tile,period_ns,1.25
iq_tile,power_mw,9.8941
iq_tile,setup_slack_ns,0.011424
iq_tile,synth_cells,40818
iq_tile,timed_endpoints,35046
iq_tile,wire_length_um,392353
