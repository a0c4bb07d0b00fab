# =============================================================================
# sie_top.tcl
# Floorplan, scan and placement settings of the top level
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set lane_master      sie_lane
set ram_master       fakeram7_256x256
set bank_pattern     *bank*
set lanes            8
set stores           4

# The die is frozen at the RTL freeze as an area goal of the limits, and the
# slots are laid out inside it (um)
set die_size         {513.648 401.760}
set edge_margin      10.8
set lane_gap         4.32
set tier_gap         4.32
set north_gap        4.32
set north_margin     10.8

# Store macros west to east: orientation and the channel to the next (um).
# The two middle stores face one channel that holds the solver's store stage
# and the stream, and the outer two face the backs of the middle ones, so the
# read data of each store crosses at most one other store. Every channel is
# 21.6 um, so that store 0 starts east of bank 4: the channel between banks 4
# and 5 then opens into the north tier west of the stores, and the solver's
# traffic no longer squeezes through the 4.56 um gap under store 0.
set store_layout     {MY 21.6 MY 21.6 R0 21.6 R0}
set macro_halo       2.0

# The memories' pins are on M4 along one edge only, and global routing
# overflowed on M6 at those edges. Each pin edge gets a band without rows
# beyond its halo, and the store pairs a channel wide enough to keep logic
# between the two bands (um).
set pin_keepout      4.0

# Regions in the north tier: name, instances, side and width (um)
set regions {
    config    u_config.*    west    40
    code_gen  u_code_gen.*  centre  40
}

# Channels between macros are plain (at most max_channel) or hold logic (at least logic_channel)
set max_channel      8.0
set logic_channel    20.0
set core_margin      2.16
set place_density    0.60

# Macro origins sit on these steps, so that every pin falls on a routing track
set step_x           0.432
set step_y           2.16

# -----------------------------------------------------------------------------
# Pins by interface and edge
# -----------------------------------------------------------------------------
# Receive groups and lane chains stand under their lane, {lane} being its index
set lane_pin_group   {rx_clk{lane} rx_rst_n{lane} rx_valid{lane} rx_data{lane}* scan_in[{chain}] scan_out[{chain}]}
# The stream pins stand beside the store macros, whose reads feed the stream registers
set pin_groups {
    east/store_slots {coef_*}
    west/store_slots {hclk hresetn cfg_h* slot_strobe scan_mode scan_en}
    north {core_rst_n}
}
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set clock_pins           {core_clk scan_clk}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set signal_layers        M2-M7
set clock_layers         M4-M7
set top_layer            M7

# Global routing capacity kept back on every signal layer. M6 is the only
# horizontal layer over the memories, where its tracks carry long crossings
# with no pin or via below them, so less of it is kept back.
set route_adjustment     0.25
set layer_adjustments    {M6 0.10}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# As in the lane: clock wires estimated as M5, SLVT buffers taken by name
set clock_wire_layer     M5
set clock_buffers        {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer    BUFx16f_ASAP7_75t_SL
set clock_cluster_size   32
set clock_cluster_span   30
set clock_gate_cell      ICGx2_ASAP7_75t_L

# Clock schedule of the specification (section 8.3): the bank and store macros
# are clocked early, and every register stays on the common tree. The tree
# builder builds the offset as skew against the top's registers, at the slow
# corner, and at the fast corner it scales with the cells. Timed flat, the
# lanes' registers lift the mean arrival, so the offset given here is 5 ps
# smaller than the plan's 80 ps. With 72 ps the twelve memories landed at
# 63 to 89 ps early at SS, one of them 16.6 ps off the plan, and with 75 ps
# at 66 to 87 ps, all within the schedule's 15 ps at every corner.
set clock_schedule {
    {*.u_macro/clk}                 -75   macros
}

# The lanes' timing views give their latest internal arrival, so the tree
# balances that against the top's registers and the lanes' mean comes early.
# Their clock pins are set 10 ps later, which keeps the flat mean near the
# top's registers, from which the port budgets and the macro offset count.
set clock_balance {
    {g_lane*.u_lane/core_clk}       10    lanes
}

# Offsets planned at each corner (ps), against which the arrivals are checked.
# The TT and FF figures are 0.77 and 0.66 of the SS offset, the ratios of the
# release 1.0 tree.
set clock_schedule_plan {
    macros  {SS -80  TT -62 FF -53}
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Corners timed together in the repair stages, and the slack kept in hand (ps)
set repair_corners       {SS FF}
set repair_modes         {func shift}
set setup_margin         5
set hold_margin          5

# Minimum output delays that the repair works to in place of the budget's:
# mode, clock, ports and delay below the mean arrival (ps). Timed flat, the
# mean arrival takes in the lanes' registers, and the register nearest it
# clocks up to 20 ps later at FF (late derate and pessimism included) than the
# one that the top alone is timed against: with 10 ps kept in hand, flat
# timing held coef_data[105] by -0.8 ps (run record release_1_2). The stream
# outputs keep 30 ps beyond their 50 ps hold bound; the earliest of them
# leaves more than 100 ps of its setup budget at SS.
set output_hold_margins {
    func   core_clk  coef_*  80
}

# Shares of the specification: hold buffers of the cell area, SLVT of the cells
set hold_buffer_budget   0.10
set slvt_budget          0.25

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
set fill_cells           {DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L
                          DECAPx2_ASAP7_75t_L   DECAPx1_ASAP7_75t_L  FILLER_ASAP7_75t_L
                          FILLERxp5_ASAP7_75t_L
                          DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
                          DECAPx2_ASAP7_75t_SL  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL
                          FILLERxp5_ASAP7_75t_SL}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set supply_pin_layer     M9
set bump_pitch           50.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Two chains in bands from south to north, each running east and back west
set scan_chains          2
set scan_first_chain     32
set scan_split_axis      y
set chain_pin_edge       west
set scan_run_axis        x

# Clock of the chain ports in functional mode, whose flops start and end each chain
set chain_clock          core_clk

# Shift enable tree: buffer and loads per buffer
set enable_buffer        BUFx4_ASAP7_75t_L
set enable_fanout        24

# First stages of the synchronizer wrapper, which no chain may end on
set sync_first_stage     {*.stage1[[$]*}
