# ============================================================================
# sie_lane.toml
# Sign-off configuration of the lane partition, 1.125 GHz grade
# ============================================================================

include = ["signoff/sie_lane.limits.toml", "signoff/sie_lane.common.toml"]
design  = "designs/sie_lane.json"

# Each mode's constraints at the grade's core clock period (ps)
[[mode]]
name = "func"
sdc  = ["constraints/sie_lane.func.sdc"]
vars = { CORE_PERIOD_PS = "888" }

[[mode]]
name = "shift"
sdc  = ["constraints/sie_lane.shift.sdc"]
vars = { CORE_PERIOD_PS = "888" }

# The lane keeps 35% of the core period on each side of its boundary: the
# top's share is 65% of 888 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.577]
output_ns = [0.0, 0.577]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0
modes = ["func"]
