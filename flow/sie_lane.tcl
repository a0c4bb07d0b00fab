# =============================================================================
# sie_lane.tcl
# Floorplan, scan and placement settings of the lane
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline is frozen at the RTL freeze as an area goal of the limits, so a
# larger netlist raises the utilization instead of moving the outline (um)
set die_size         {57.672 201.150}
set utilization      0.62
set growth           1.10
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

# Global routing capacity kept back on every signal layer
set route_adjustment     0.25

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Clock wires are estimated as M5, which has about 19 ohm/um against the kit's
# default of 51 for clock nets, so the tree is not oversized for wire it won't get
set clock_wire_layer     M5

# SLVT buffers take about 45 ps off the insertion delay, at about 3% of the cells
set clock_buffers        {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer    BUFx16f_ASAP7_75t_SL
set clock_cluster_size   32
set clock_cluster_span   30

# Each fold clock gate drives about 1,200 flops, and the x1 gate of the wrapper
# adds a tree level under it, so the gates are sized up before the tree
set clock_gate_cell      ICGx4_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Corners timed together in the repair stages, and the slack kept in hand (ps).
# From the routing stage on the shift mode is timed too, since its receive
# clock comes through the mux from the core tree and the chains see other skew.
# Flat timing of a hierarchy has read hold inside a block 4 to 6 ps worse than
# the block alone, so the lane keeps 10 ps of hold in hand.
set repair_corners       {SS FF}
set repair_modes         {func shift}
set setup_margin         5
set hold_margin          10

# Shares of the specification: hold buffers of the cell area, SLVT of the cells
set hold_buffer_budget   0.08
set slvt_budget          0.25

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# The filler beside a cell must share its threshold implant, so the SLVT clock
# buffers need fill of their own flavour
set fill_cells           {DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L
                          DECAPx2_ASAP7_75t_L   DECAPx1_ASAP7_75t_L  FILLER_ASAP7_75t_L
                          FILLERxp5_ASAP7_75t_L
                          DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
                          DECAPx2_ASAP7_75t_SL  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL
                          FILLERxp5_ASAP7_75t_SL}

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
