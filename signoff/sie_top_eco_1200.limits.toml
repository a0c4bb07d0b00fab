# Meaux-SIE top level after the ECO of the OVERWRITE count: limits of the specification, 1.2 GHz speed grade
kind = "block"
kit = "asap7"
# Planned size corrected after the first synthesis to about 48,000 standard
# cells (six scale multipliers, eight 256-bit bank pipelines); the size
# check's ceiling is 1.5 times this figure, twice the corrected plan
cells = 64000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 9.0

[[timing.clock]]
# 1.2 GHz, rounded down to the whole picosecond
name = "core_clk"
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]
modes = ["func"]

[[timing.clock]]
name = "rx_clk*"
period_ns = 2.034
uncertainty_ns = [0.010, 0.060]
modes = ["func"]

[[timing.clock]]
name = "hclk"
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]
modes = ["func"]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]
modes = ["shift"]

# Each receive bus comes with its own forwarded rx_clk, so its budget counts
# from the rx_clk pin at both edges
[[timing.port]]
name = "rx_data*"
input_ns = [0.0, 1.0]
against = "pin"
modes = ["func"]

[[timing.port]]
name = "rx_valid*"
input_ns = [0.0, 1.0]
against = "pin"
modes = ["func"]

# The core_clk and hclk budgets count from the mean arrival at the port
# registers. The neighbouring blocks are clocked within 50 ps of it, so each
# hold bound takes those 50 ps.
[[timing.port]]
name = "coef_*"
input_ns = [-0.05, 0.4]
output_ns = [-0.05, 0.4]
modes = ["func"]

[[timing.port]]
name = "cfg_h*"
input_ns = [-0.05, 1.8]
output_ns = [-0.05, 1.8]
modes = ["func"]

[[timing.port]]
name = "slot_strobe"
input_ns = [-0.05, 0.35]
modes = ["func"]

# Sweep of 7 windows at S = 5: 4,375.0 cycles at 1.2 GHz, 4,375.7 at the
# testbench's 2,034/833 ps clock ratio, measured as a mean over the run
[[goal]]
figure = "bench_sweep_cycles"
max = 4392

# Die outline at RTL freeze, from 62% lane utilization
[[goal]]
figure = "die_area_um2"
max = 206364
