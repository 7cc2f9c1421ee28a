kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR at 1.2 GHz: the 1.1 GHz figure scaled by the clock
[power.macro_mw]
fakeram7_128x64 = 1.64

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze: about 1.4:1 at 52% final utilization, a die of
# 148.608 x 108.0 um on the site and row grid
[[goal]]
figure = "die_area_um2"
min = 15900.0
max = 16050.0
