# ============================================================================
# sie_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/sie_lane.limits.toml"
design  = "designs/sie_lane.json"

[files]
synth = "build/sie_lane/1_synth.v"
def   = "build/sie_lane/final.def"
gds   = "build/sie_lane/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sie_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sie_lane.shift.sdc"]

# Scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets: the lane keeps 35% of the core period on each side of its
# boundary, and the receive bus arrives as at the top's pins
[[timing.port]]
name = "rx_data*"
input_ns = [0.0, 1.03]
modes = ["func"]

[[timing.port]]
name = "rx_valid"
input_ns = [0.0, 1.03]
modes = ["func"]

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.577]
output_ns = [0.0, 0.577]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0
modes = ["func"]

[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0
modes = ["shift"]
