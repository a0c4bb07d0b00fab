# ============================================================================
# sie_top_eco_1200.toml
# Sign-off of the top after the ECO of release 1.3, 1.2 GHz grade
# ============================================================================

include = ["signoff/sie_top_eco_1200.limits.toml", "signoff/sie_top.bumps.toml", "signoff/sie_top_eco.common.toml",
           "signoff/sie_top_eco.frozen.toml"]
design  = "designs/sie_top_eco_1200.json"

# Each mode's constraints at the grade's core clock period (ps)
[[mode]]
name = "func"
sdc  = ["constraints/sie_top.func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/sie_top.shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# The lane as the top places it eight times, with the lane's sign-off of the
# same grade
[[macro]]
name  = "sie_lane"
lef   = "build/sie_lane/views/sie_lane.lef"
gds   = "build/sie_lane/final.gds"
lib   = { slow = "build/sie_lane/views/sie_lane_SS.lib", typical = "build/sie_lane/views/sie_lane_TT.lib", fast = "build/sie_lane/views/sie_lane_FF.lib" }
report = "build/signoff/sie_lane_1200/report.json"
