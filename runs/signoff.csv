name,figure,value
filter_partition,bench_fill_latency_max_cycles,16
filter_partition,bench_fill_samples_per_cycle,4
filter_partition,bench_one_partition_samples_per_cycle,3.274
filter_partition,bench_peak_samples_per_cycle,4
filter_partition,bench_quiet_latency_cycles,16
filter_partition,cell_area_um2,4695.75
filter_partition,core_area_um2,15228.5
filter_partition,die_area_um2,16049.7
filter_partition,excepted_endpoints,0
filter_partition,exceptions,4
filter_partition,hold_slack_ns,0.013942
filter_partition,period_ns,0.909
filter_partition,power_mw,49.6428
filter_partition,setup_slack_ns,0.023212
filter_partition,synth_cells,28106
filter_partition,timed_endpoints,22604
filter_partition,wire_length_um,197272
filter_partition_1200mhz,bench_fill_latency_max_cycles,16
filter_partition_1200mhz,bench_fill_samples_per_cycle,4
filter_partition_1200mhz,bench_one_partition_samples_per_cycle,3.273
filter_partition_1200mhz,bench_peak_samples_per_cycle,4
filter_partition_1200mhz,bench_quiet_latency_cycles,16
filter_partition_1200mhz,cell_area_um2,4890.86
filter_partition_1200mhz,core_area_um2,15228.5
filter_partition_1200mhz,die_area_um2,16049.7
filter_partition_1200mhz,excepted_endpoints,0
filter_partition_1200mhz,exceptions,4
filter_partition_1200mhz,hold_slack_ns,0.010637
filter_partition_1200mhz,period_ns,0.833
filter_partition_1200mhz,power_mw,54.8319
filter_partition_1200mhz,setup_slack_ns,0.012757
filter_partition_1200mhz,synth_cells,29518
filter_partition_1200mhz,timed_endpoints,22604
filter_partition_1200mhz,wire_length_um,198839
texture_filter,bench_fill_latency_max_cycles,16
texture_filter,bench_fill_samples_per_cycle,4
texture_filter,bench_one_partition_samples_per_cycle,3.274
texture_filter,bench_peak_samples_per_cycle,4
texture_filter,bench_quiet_latency_cycles,16
texture_filter,cell_area_um2,2260.06
texture_filter,core_area_um2,88362.7
texture_filter,die_area_um2,90699.3
texture_filter,excepted_endpoints,556
texture_filter,exceptions,16
texture_filter,hold_slack_ns,0.004184
texture_filter,max_delays_ns,14.909
texture_filter,period_ns,0.909
texture_filter,power_mw,236.228
texture_filter,setup_slack_ns,0.022186
texture_filter,synth_cells,7960
texture_filter,timed_endpoints,16234
texture_filter,wire_length_um,393288
texture_filter_1200mhz,bench_fill_latency_max_cycles,16
texture_filter_1200mhz,bench_fill_samples_per_cycle,4
texture_filter_1200mhz,bench_one_partition_samples_per_cycle,3.273
texture_filter_1200mhz,bench_peak_samples_per_cycle,4
texture_filter_1200mhz,bench_quiet_latency_cycles,16
texture_filter_1200mhz,cell_area_um2,2331.6
texture_filter_1200mhz,core_area_um2,88362.7
texture_filter_1200mhz,die_area_um2,90699.3
texture_filter_1200mhz,excepted_endpoints,706
texture_filter_1200mhz,exceptions,18
texture_filter_1200mhz,hold_slack_ns,0.016065
texture_filter_1200mhz,max_delays_ns,14.833
texture_filter_1200mhz,period_ns,0.833
texture_filter_1200mhz,power_mw,260.468
texture_filter_1200mhz,setup_slack_ns,0.031702
texture_filter_1200mhz,synth_cells,7975
texture_filter_1200mhz,timed_endpoints,16084
texture_filter_1200mhz,wire_length_um,389120
