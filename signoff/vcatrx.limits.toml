kind = "block"
kit = "ihp-sg13g2"
cells = 25000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 9.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.645
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "line_clk"
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets count from the mean clock arrival at the registers
[[timing.port]]
name = "drop*"
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata", "reg_irq"]
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
output_ns = [0.0, 4.8]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port in every mode, clocks and resets included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10.0

[[goal]]
figure = "bench_destuffer_bytes_per_cycle"
min = 12.0

# outline: the partition row on the south edge, about twice as wide as tall
[[goal]]
figure = "die_area_um2"
min = 12800000
max = 13500000
