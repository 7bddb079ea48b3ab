# Kirtle-BSF top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Key input: the table-scan pipeline is adjacent
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Bitmap load: DMA is across the die
[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# Survivor output
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan and test ports in the functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained uniform-key workload, from the bench's workload run
[[goal]]
figure = "bench_rows_per_cycle"
min = 3.4

# Outline at RTL freeze: eight partitions, 10 um channels and the spine (die 640.71 x 319.95 um)
[[goal]]
figure = "die_area_um2"
max = 205000
