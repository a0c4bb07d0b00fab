# ============================================================================
# sie_top.common.toml
# Sign-off configuration of the top level that both speed grades share
# ============================================================================

[files]
synth = "build/sie_top/1_synth.v"
def   = "build/sie_top/final.def"
gds   = "build/sie_top/final.gds"

[[macro]]
name = "fakeram7_256x256"

# The AHB-Lite slave answers every transfer alike, so burst, protection and
# the sequential bit of the transfer type are not read
[[allow]]
what = "unread_input"
names = ["cfg_hburst", "cfg_hprot", "cfg_htrans[0]"]
reason = "AHB-Lite inputs that the register file does not need: HBURST, HPROT and HTRANS[0]"

# Scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# Raw resets are asserted at any time and released through a two-stage
# synchronizer of their own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "raw core reset, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "raw AHB reset, released through the hclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["config_rst_n", "u_clk_rst.u_hclk_reset_sync.stage2"]
reason = "each side's reset state is taken into the other domain, so that the configuration crossing releases in order"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
reason = "raw receive reset of a lane, which goes straight to the lane's pin and is released by the lane's own receive reset synchronizer"

# Handshake and flag bits, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_cdc.control_request", "u_config.u_cdc.control_ack", "u_config.u_cdc.status_request", "u_config.u_cdc.status_ack"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_cdc.core_live", "u_config.u_cdc.hclk_live"]
reason = "each side's live state, so that a handshake starts only with both sides out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["lane_gap", "lane_lag", "lane_overflow", "u_stream.overtake_toggle"]
reason = "the lanes' sticky overflow flags, and the toggles of gaps, lag take-outs and overtakes, each of which sets its bit in the status register once"

# Words held still while the other side takes them
[[crossing]]
scheme = "qualified"
from = ["u_config.u_cdc.held_*"]
reason = "configuration words and the status select, held in hclk from the request until the acknowledge, and taken in core_clk one synchronized request later"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_cdc.status_data"]
reason = "status word, held in core_clk until the next request and taken in hclk one synchronized acknowledge later"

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

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Each memory is taken at 9 mW, and the grid is fed from the bumps only
[power]
macro_mw.fakeram7_256x256 = 9.0
