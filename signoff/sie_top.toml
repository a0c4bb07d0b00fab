# ============================================================================
# sie_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/sie_top.limits.toml"
design  = "designs/sie_top.json"

[files]
synth = "build/sie_top/1_synth.v"
def   = "build/sie_top/final.def"
gds   = "build/sie_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sie_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sie_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name  = "sie_lane"
lef   = "build/sie_lane/views/sie_lane.lef"
gds   = "build/sie_lane/final.gds"
lib   = { slow = "build/sie_lane/views/sie_lane_SS.lib", typical = "build/sie_lane/views/sie_lane_TT.lib", fast = "build/sie_lane/views/sie_lane_FF.lib" }
report = "build/signoff/sie_lane/report.json"

# Scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Drivers and loads of every port, and the budgets that the specification
# leaves to the implementation: idle chain ports in functional mode and the
# tester's window in shift mode
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_clk*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
modes = ["func"]

[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
modes = ["shift"]
