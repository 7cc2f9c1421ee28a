kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR at 1.2 GHz: the 1.1 GHz figure scaled by the clock
[power.macro_mw]
fakeregfile_64x64 = 1.09

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in ns as at 1.1 GHz: the neighbors' delays are not assumed to scale
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_peak_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_fill_samples_per_cycle"
min = 3.7

[[goal]]
figure = "bench_forced_fill_samples_per_cycle"
min = 3.7

[[goal]]
figure = "bench_quiet_latency_cycles"
max = 17
