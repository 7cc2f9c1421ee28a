name,figure,value
filter_partition,bench_fill_latency_max_cycles,16
filter_partition,bench_fill_samples_per_cycle,4
filter_partition,bench_forced_fill_fills_per_cycle,0.247
filter_partition,bench_forced_fill_latency_max_cycles,27
filter_partition,bench_forced_fill_samples_per_cycle,3.729
filter_partition,bench_one_partition_fills_per_cycle,0.182
filter_partition,bench_one_partition_samples_per_cycle,3.274
filter_partition,bench_peak_samples_per_cycle,4
filter_partition,bench_quiet_latency_cycles,16
filter_partition,bench_three_partition_fills_per_cycle,0.25
filter_partition,bench_three_partition_samples_per_cycle,3.668
filter_partition,bench_two_partition_fills_per_cycle,0.25
filter_partition,bench_two_partition_samples_per_cycle,3.5
filter_partition,cell_area_um2,4754.09
filter_partition,core_area_um2,15228.5
filter_partition,die_area_um2,16049.7
filter_partition,excepted_endpoints,0
filter_partition,exceptions,4
filter_partition,hold_slack_ns,0.01213
filter_partition,period_ns,0.909
filter_partition,power_mw,49.7915
filter_partition,setup_slack_ns,0.022029
filter_partition,synth_cells,27853
filter_partition,timed_endpoints,22604
filter_partition,wire_length_um,196294
filter_partition_1200mhz,bench_fill_latency_max_cycles,16
filter_partition_1200mhz,bench_fill_samples_per_cycle,4
filter_partition_1200mhz,bench_forced_fill_fills_per_cycle,0.247
filter_partition_1200mhz,bench_forced_fill_latency_max_cycles,27
filter_partition_1200mhz,bench_forced_fill_samples_per_cycle,3.729
filter_partition_1200mhz,bench_one_partition_fills_per_cycle,0.182
filter_partition_1200mhz,bench_one_partition_samples_per_cycle,3.273
filter_partition_1200mhz,bench_peak_samples_per_cycle,4
filter_partition_1200mhz,bench_quiet_latency_cycles,16
filter_partition_1200mhz,bench_three_partition_fills_per_cycle,0.25
filter_partition_1200mhz,bench_three_partition_samples_per_cycle,3.668
filter_partition_1200mhz,bench_two_partition_fills_per_cycle,0.25
filter_partition_1200mhz,bench_two_partition_samples_per_cycle,3.5
filter_partition_1200mhz,cell_area_um2,4915.66
filter_partition_1200mhz,core_area_um2,15228.5
filter_partition_1200mhz,die_area_um2,16049.7
filter_partition_1200mhz,excepted_endpoints,0
filter_partition_1200mhz,exceptions,4
filter_partition_1200mhz,hold_slack_ns,0.012277
filter_partition_1200mhz,period_ns,0.833
filter_partition_1200mhz,power_mw,54.6
filter_partition_1200mhz,setup_slack_ns,0.022802
filter_partition_1200mhz,synth_cells,29518
filter_partition_1200mhz,timed_endpoints,22604
filter_partition_1200mhz,wire_length_um,200028
texture_filter,bench_fill_latency_max_cycles,16
texture_filter,bench_fill_samples_per_cycle,4
texture_filter,bench_forced_fill_fills_per_cycle,0.247
texture_filter,bench_forced_fill_latency_max_cycles,27
texture_filter,bench_forced_fill_samples_per_cycle,3.729
texture_filter,bench_one_partition_fills_per_cycle,0.182
texture_filter,bench_one_partition_samples_per_cycle,3.274
texture_filter,bench_peak_samples_per_cycle,4
texture_filter,bench_quiet_latency_cycles,16
texture_filter,bench_three_partition_fills_per_cycle,0.25
texture_filter,bench_three_partition_samples_per_cycle,3.668
texture_filter,bench_two_partition_fills_per_cycle,0.25
texture_filter,bench_two_partition_samples_per_cycle,3.5
texture_filter,cell_area_um2,2370.45
texture_filter,core_area_um2,88362.7
texture_filter,die_area_um2,90699.3
texture_filter,excepted_endpoints,706
texture_filter,exceptions,18
texture_filter,hold_slack_ns,0.00899
texture_filter,max_delays_ns,14.909
texture_filter,period_ns,0.909
texture_filter,power_mw,241.027
texture_filter,setup_slack_ns,0.031424
texture_filter,synth_cells,7957
texture_filter,timed_endpoints,16084
texture_filter,wire_length_um,399918
texture_filter_1200mhz,bench_fill_latency_max_cycles,16
texture_filter_1200mhz,bench_fill_samples_per_cycle,4
texture_filter_1200mhz,bench_forced_fill_fills_per_cycle,0.247
texture_filter_1200mhz,bench_forced_fill_latency_max_cycles,27
texture_filter_1200mhz,bench_forced_fill_samples_per_cycle,3.729
texture_filter_1200mhz,bench_one_partition_fills_per_cycle,0.182
texture_filter_1200mhz,bench_one_partition_samples_per_cycle,3.273
texture_filter_1200mhz,bench_peak_samples_per_cycle,4
texture_filter_1200mhz,bench_quiet_latency_cycles,16
texture_filter_1200mhz,bench_three_partition_fills_per_cycle,0.25
texture_filter_1200mhz,bench_three_partition_samples_per_cycle,3.668
texture_filter_1200mhz,bench_two_partition_fills_per_cycle,0.25
texture_filter_1200mhz,bench_two_partition_samples_per_cycle,3.5
texture_filter_1200mhz,cell_area_um2,2385.49
texture_filter_1200mhz,core_area_um2,88362.7
texture_filter_1200mhz,die_area_um2,90699.3
texture_filter_1200mhz,excepted_endpoints,706
texture_filter_1200mhz,exceptions,18
texture_filter_1200mhz,hold_slack_ns,0.003335
texture_filter_1200mhz,max_delays_ns,14.833
texture_filter_1200mhz,period_ns,0.833
texture_filter_1200mhz,power_mw,263.674
texture_filter_1200mhz,setup_slack_ns,0.028741
texture_filter_1200mhz,synth_cells,7975
texture_filter_1200mhz,timed_endpoints,16084
texture_filter_1200mhz,wire_length_um,386074
