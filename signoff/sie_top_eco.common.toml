# ============================================================================
# sie_top_eco.common.toml
# Sign-off of the top after the ECO of release 1.3, both grades
# ============================================================================

# The patched RTL's synthesis, and the layout that the ECO stage made from
# the final DEF of release 1.2
[files]
synth = "build/sie_top_eco/1_synth.v"
def   = "build/sie_top_eco/final.def"
gds   = "build/sie_top_eco/final.gds"

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# Everything but the change stays where release 1.2 put it. The solver's
# new registers (two a lane: one keeps the lane's stream limit and count
# over a period's end, one holds an update that met a read in flight until
# the read's answer) join the clock tree at the leaf net of a changed
# register that each feeds. Those registers and the start cells that the
# change leaves dead are the exceptions, listed by the ECO stage in
# sie_top_eco.frozen.toml.
[frozen]
start  = "build/sie_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of the OVERWRITE count and the slot strobe at a core reset on the routed top of release 1.2: new cells only, no start cell moved"

# Targets of the ECO. The added cells (cones of the 105 changed registers,
# the 16 new registers and the buffers of their repair) stay within 1.5% of
# the top's 81,000 cells and the cells that the change leaves dead within
# 1%. The nets routed again, those of the change and those that the router
# moves around them, stay within 4% of the top's 88,000 nets. No start cell
# moves.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3500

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
