kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.260, 0.740]
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.080, -0.080]
against = "pin"

[[timing.port]]
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_tile_interval"
max = 128

[[goal]]
figure = "bench_turnaround_cycles"
max = 15

[[goal]]
figure = "die_area_um2"
max = 60000
