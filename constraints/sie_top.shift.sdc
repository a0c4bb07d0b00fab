# =============================================================================
# sie_top.shift.sdc
# Top-level constraints, scan shift mode
# =============================================================================

source [file join [file dirname [info script]] sie_common.sdc]

set scan_period 10000

# The tester drives and strobes the pins within 20% of the period
set tester_delay [expr {round(0.20 * $scan_period)}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Test mode is on, so scan_clk drives the core tree, whose clock every other
# root mux takes, and core_clk, hclk and the receive clocks are idle
set_case_analysis 1 [get_ports scan_mode]

# Shift enable is high, so every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# The memory macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# -----------------------------------------------------------------------------
# Ports: drivers and loads
# -----------------------------------------------------------------------------
if {![info exists ::free_ports] || !$::free_ports} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk hclk rx_clk* scan_clk}]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# scan_clk interface: chains and the pins that hold still while they shift
# -----------------------------------------------------------------------------
set tester_inputs  [concat [get_ports {core_clk hclk rx_clk* rx_data* rx_valid* slot_strobe coef_ready scan_in*}] \
                        [get_ports cfg_h* -filter "direction == input"]]
set tester_outputs [all_outputs]
set tester_side    [at_mean_arrival scan_clk]

set_input_delay  {*}$tester_side -max $tester_delay $tester_inputs
set_input_delay  {*}$tester_side -min 0             $tester_inputs
set_output_delay {*}$tester_side -max $tester_delay $tester_outputs
set_output_delay {*}$tester_side -min 0             $tester_outputs

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# The raw resets reach the reset synchronizers' clears and, in shift mode, the
# bypassed resets. Bound their wires to one scan period.
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n hresetn rx_rst_n*}]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports {core_rst_n hresetn rx_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n hresetn rx_rst_n*}]
