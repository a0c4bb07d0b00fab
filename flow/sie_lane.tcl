# =============================================================================
# sie_lane.tcl
# Floorplan, scan and placement settings of the lane
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set utilization      0.62
set growth           1.12
set core_height      200.0
set core_margin      0.54
set place_density    0.66

# -----------------------------------------------------------------------------
# Pins by interface and edge
# -----------------------------------------------------------------------------
# Receive bus and chain ends face the top's south pins, the rest faces the bank row
set pin_groups {
    south {rx_clk rx_rst_n rx_valid rx_data*}
    north {core_reset code_* ctl_* dump_* stat_* scan_mode scan_en}
}
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set clock_pins           core_clk

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set signal_layers        M2-M6
set clock_layers         M4-M6
set top_layer            M6

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set supply_pin_layer     M6

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Four chains in strips from west to east, each running north and back south
set scan_chains          4
set scan_first_chain     0
set scan_split_axis      x
set chain_pin_edge       south
set scan_run_axis        y

# Clock of the chain ports in functional mode, whose flops start and end each chain
set chain_clock          core_clk

# Shift enable tree: buffer and loads per buffer
set enable_buffer        BUFx4_ASAP7_75t_L
set enable_fanout        24

# First stages of the synchronizer wrapper, which no chain may end on
set sync_first_stage     {*.stage1[[$]*}
