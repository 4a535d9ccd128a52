kind = "block"
kit = "ihp-sg13g2"
cells = 23000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at 52% utilization and 1.5:1, from the frozen RTL's layout
[[goal]]
figure = "die_area_um2"
min = 2300000
max = 2400000
