name,figure,value
grebe,bench_channel_issue_pct,80.38
grebe,bench_cycles,27349
grebe,bench_idle_latency_max,8
grebe,bench_scan_out_gating_cycles,27345
grebe,bench_scan_out_gating_misses,0
grebe,bench_scan_out_gating_pclk_cycles,2428
grebe,bench_scan_out_low_after_shift,8
grebe,bench_scan_out_ones_in_shift,0
grebe,bench_scan_reset_lines_done,8
grebe,bench_scan_shift_cycles,300
grebe,bench_starvation_read_latency_max,1280
grebe,bench_window_end_ns,22854
grebe,bench_window_start_ns,3877.5
grebe,cell_area_um2,5324.46
grebe,core_area_um2,105305
grebe,die_area_um2,106468
grebe,excepted_endpoints,1054
grebe,exceptions,18
grebe,hold_slack_ns,0.003409
grebe,max_delays_ns,10.8889
grebe,period_ns,0.8889
grebe,power_mw,110.95
grebe,setup_slack_ns,0.050695
grebe,synth_cells,32240
grebe,timed_endpoints,30888
grebe,wire_length_um,370533
grebe_channel,bench_channel_issue_pct,80.38
grebe_channel,bench_cycles,27349
grebe_channel,bench_idle_latency_max,8
grebe_channel,bench_scan_out_gating_cycles,27345
grebe_channel,bench_scan_out_gating_misses,0
grebe_channel,bench_scan_out_gating_pclk_cycles,2428
grebe_channel,bench_scan_out_low_after_shift,8
grebe_channel,bench_scan_out_ones_in_shift,0
grebe_channel,bench_scan_reset_lines_done,8
grebe_channel,bench_scan_shift_cycles,300
grebe_channel,bench_starvation_read_latency_max,1280
grebe_channel,bench_window_end_ns,22854
grebe_channel,bench_window_start_ns,3877.5
grebe_channel,cell_area_um2,11199.9
grebe_channel,core_area_um2,18065.2
grebe_channel,die_area_um2,18271.1
grebe_channel,excepted_endpoints,0
grebe_channel,exceptions,4
grebe_channel,hold_slack_ns,0.004639
grebe_channel,period_ns,0.8889
grebe_channel,power_mw,19.7815
grebe_channel,setup_slack_ns,0.010701
grebe_channel,synth_cells,66070
grebe_channel,timed_endpoints,39448
grebe_channel,wire_length_um,779409
grebe_channel_power,bench_channel_issue_pct,80.59
grebe_channel_power,bench_cycles,27269
grebe_channel_power,bench_idle_latency_max,8
grebe_channel_power,bench_scan_out_gating_cycles,27265
grebe_channel_power,bench_scan_out_gating_misses,0
grebe_channel_power,bench_scan_out_gating_pclk_cycles,2421
grebe_channel_power,bench_scan_out_low_after_shift,8
grebe_channel_power,bench_scan_out_ones_in_shift,0
grebe_channel_power,bench_scan_reset_lines_done,8
grebe_channel_power,bench_scan_shift_cycles,300
grebe_channel_power,bench_starvation_read_latency_max,1295
grebe_channel_power,bench_window_end_ns,22774.1
grebe_channel_power,bench_window_start_ns,3797.5
grebe_channel_power,cell_area_um2,11079.6
grebe_channel_power,core_area_um2,17860.5
grebe_channel_power,die_area_um2,18271.1
grebe_channel_power,excepted_endpoints,0
grebe_channel_power,exceptions,4
grebe_channel_power,hold_slack_ns,0.002287
grebe_channel_power,period_ns,0.8889
grebe_channel_power,power_mw,16.3406
grebe_channel_power,setup_slack_ns,0.012083
grebe_channel_power,synth_cells,63881
grebe_channel_power,timed_endpoints,39616
grebe_channel_power,wire_length_um,733366
grebe_eco,bench_channel_issue_pct,80.59
grebe_eco,bench_cycles,27269
grebe_eco,bench_idle_latency_max,8
grebe_eco,bench_scan_out_gating_cycles,27265
grebe_eco,bench_scan_out_gating_misses,0
grebe_eco,bench_scan_out_gating_pclk_cycles,2421
grebe_eco,bench_scan_out_low_after_shift,8
grebe_eco,bench_scan_out_ones_in_shift,0
grebe_eco,bench_scan_reset_lines_done,8
grebe_eco,bench_scan_shift_cycles,300
grebe_eco,bench_starvation_read_latency_max,1295
grebe_eco,bench_window_end_ns,22774.1
grebe_eco,bench_window_start_ns,3797.5
grebe_eco,cell_area_um2,5340.45
grebe_eco,core_area_um2,105305
grebe_eco,die_area_um2,106468
grebe_eco,eco_nets_rerouted,96
grebe_eco,excepted_endpoints,1048
grebe_eco,exceptions,18
grebe_eco,hold_slack_ns,0.009912
grebe_eco,max_delays_ns,10.8889
grebe_eco,period_ns,0.8889
grebe_eco,power_mw,109.964
grebe_eco,setup_slack_ns,0.079433
grebe_eco,synth_cells,32617
grebe_eco,timed_endpoints,30865
grebe_eco,wire_length_um,373360
grebe_power,bench_channel_issue_pct,80.59
grebe_power,bench_cycles,27269
grebe_power,bench_idle_latency_max,8
grebe_power,bench_scan_out_gating_cycles,27265
grebe_power,bench_scan_out_gating_misses,0
grebe_power,bench_scan_out_gating_pclk_cycles,2421
grebe_power,bench_scan_out_low_after_shift,8
grebe_power,bench_scan_out_ones_in_shift,0
grebe_power,bench_scan_reset_lines_done,8
grebe_power,bench_scan_shift_cycles,300
grebe_power,bench_starvation_read_latency_max,1295
grebe_power,bench_window_end_ns,22774.1
grebe_power,bench_window_start_ns,3797.5
grebe_power,cell_area_um2,5340.45
grebe_power,core_area_um2,105305
grebe_power,die_area_um2,106468
grebe_power,excepted_endpoints,1048
grebe_power,exceptions,18
grebe_power,hold_slack_ns,-0.002315
grebe_power,max_delays_ns,10.8889
grebe_power,period_ns,0.8889
grebe_power,power_mw,97.2005
grebe_power,setup_slack_ns,0.079433
grebe_power,synth_cells,32617
grebe_power,timed_endpoints,30865
grebe_power,wire_length_um,373360
