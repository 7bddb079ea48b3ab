# Dimension-probe partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 48% starting utilization, 1:1.3 (die 150.39 x 116.10 um)
[[goal]]
figure = "die_area_um2"
max = 17500
