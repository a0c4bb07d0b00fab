# =============================================================================
# sie_lane.shift.sdc
# Lane partition constraints, scan shift mode
# =============================================================================

source [file join [file dirname [info script]] sie_common.sdc]

set scan_period 10000

# The tester drives and strobes the lane's pins through the top within 20% of the period
set tester_delay [expr {round(0.20 * $scan_period)}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# A lane has no scan_clk port. The top sends scan_clk through its core_clk root,
# so it arrives on the lane's core_clk pin.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Test mode is on, so the receive clock mux takes the core tree and rx_clk is idle
set_case_analysis 1 [get_ports scan_mode]

# Shift enable is high, so every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports: drivers and loads
# -----------------------------------------------------------------------------
if {![info exists ::free_ports] || !$::free_ports} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk rx_clk}]
}
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# scan_clk interface: chains and the pins that hold still while they shift
# -----------------------------------------------------------------------------
set tester_inputs  [get_ports {rx_clk core_reset rx_data* rx_valid code_* ctl_* dump_ready scan_in*}]
set tester_outputs [all_outputs]
set tester_side    [at_mean_arrival scan_clk]

set_input_delay  {*}$tester_side -max $tester_delay $tester_inputs
set_input_delay  {*}$tester_side -min 0             $tester_inputs
set_output_delay {*}$tester_side -max $tester_delay $tester_outputs
set_output_delay {*}$tester_side -min 0             $tester_outputs

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# rx_rst_n reaches the receive reset synchronizer's clear, and in shift mode
# also the bypassed reset. Bound its wire to one scan period.
set_input_delay 0 -clock scan_clk [get_ports rx_rst_n]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
