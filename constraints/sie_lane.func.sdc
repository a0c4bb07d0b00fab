# =============================================================================
# sie_lane.func.sdc
# Lane partition constraints, functional mode
# =============================================================================

source [file join [file dirname [info script]] sie_common.sdc]

set rx_period   2034

# The lane keeps 35% of the core period on each side of its boundary
set boundary_delay [expr {round(0.65 * $core_period)}]

# The receive bus comes straight from the top pins, 1,000 ps after rx_clk, plus the short top wire
set rx_delay 1030

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold  10 [get_clocks rx_clk]

# Test mode is off, so the receive clock mux passes rx_clk and no core tree clock
set_case_analysis 0 [get_ports scan_mode]

# Shift enable is low, so scan inputs of the flops and clock gates are idle
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports: drivers and loads
# -----------------------------------------------------------------------------
# Timing views are written with free_ports set, so that no driver is counted into their arcs
if {![info exists ::free_ports] || !$::free_ports} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk rx_clk}]
}
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# core_clk interface: code broadcast, control, dump port, status
# -----------------------------------------------------------------------------
# Chain ports idle in this mode and are held to the same budget
set core_inputs  [get_ports {core_reset code_* ctl_* dump_ready scan_in*}]
set core_outputs [get_ports {dump_valid dump_addr* dump_data* dump_first dump_last stat_* scan_out*}]
set core_side    [at_mean_arrival core_clk]

set_input_delay  {*}$core_side -max $boundary_delay $core_inputs
set_input_delay  {*}$core_side -min 0               $core_inputs
set_output_delay {*}$core_side -max $boundary_delay $core_outputs
set_output_delay {*}$core_side -min 0               $core_outputs

# -----------------------------------------------------------------------------
# rx_clk interface: receive bus
# -----------------------------------------------------------------------------
set rx_inputs [get_ports {rx_data* rx_valid}]

# The bus can change at the rx_clk edge of the lane's pin, which is the top's
# port edge behind one mux, so both delays count from the pin. Hold is then
# met inside the lane rather than by buffers on 1,032 top nets. The budget is
# given from the mean arrival of the receive registers, so that mean is added
# to the maximum, rounded up to a whole picosecond. A session with several
# corners names its slow one.
if {[info exists ::slow_corner]} {
    set rx_mean [mean_clock_arrival rx_clk $::slow_corner]
} else {
    set rx_mean [mean_clock_arrival rx_clk]
}
set_input_delay -clock rx_clk -max [expr {ceil($rx_delay + $rx_mean)}] $rx_inputs
set_input_delay -clock rx_clk -min 0 $rx_inputs

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# rx_rst_n is the raw receive reset, asserted at any time and released through
# the lane's reset synchronizer. It starts at its own clock's edge and its wire
# is bound to one receive period.
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# -----------------------------------------------------------------------------
# Crossings between rx_clk and core_clk
# -----------------------------------------------------------------------------
# FIFO words, Gray pointers and the two-sided reset cross through two-stage
# synchronizers. One core period bounds the skew between the bits of a word,
# which is less than one source period either way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
