# ============================================================================
# sie_lane.common.toml
# Sign-off configuration of the lane partition that both speed grades share
# ============================================================================

[files]
synth = "build/sie_lane/1_synth.v"
def   = "build/sie_lane/final.def"
gds   = "build/sie_lane/final.gds"

# The lane is tested where it stands, in the top's testbench, whose banks and
# store are kit memories
[[macro]]
name = "fakeram7_256x256"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# The raw receive reset is asserted at any time and released through the
# receive reset synchronizer. In shift mode that synchronizer is bypassed and
# the tester holds the pin still.
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "raw receive reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "the reset synchronizer is bypassed in shift mode and the pin is static"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray"]
reason = "Gray pointers of the receive FIFO, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_hold", "u_reset.rx_hold", "u_reset.u_rx_reset_sync.stage2"]
reason = "each side's reset state is taken into the other domain, so that both release in order"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.overflow", "u_rx_capture.gap_flip"]
reason = "the sticky overflow flag, and the gap toggle, which flips once per gap and is read as an edge"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

# -----------------------------------------------------------------------------
# Scan insertion
# -----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and regrouped by clock leaf after the tree"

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
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0
modes = ["shift"]
