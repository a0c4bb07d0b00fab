# Meaux-SIE lane partition: limits of the specification, 1.2 GHz speed grade
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
# 1.2 GHz, rounded down to the whole picosecond
name = "core_clk"
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]
modes = ["func"]

[[timing.clock]]
name = "rx_clk"
period_ns = 2.034
uncertainty_ns = [0.010, 0.060]
modes = ["func"]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]
modes = ["shift"]

# Lane outline at RTL freeze, 62% utilization
[[goal]]
figure = "die_area_um2"
max = 11601
