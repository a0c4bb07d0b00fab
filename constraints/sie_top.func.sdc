# =============================================================================
# sie_top.func.sdc
# Top-level constraints, functional mode
# =============================================================================

source [file join [file dirname [info script]] sie_common.sdc]

set rx_period   2034
set host_period 4000
set lanes       8

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 60 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold  10 [get_clocks rx_clk$lane]
}

create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  10  [get_clocks hclk]

# Test mode is off, so the root muxes pass core_clk, hclk and each rx_clk
set_case_analysis 0 [get_ports scan_mode]

# Shift enable is low, so scan inputs of the flops and clock gates are idle
set_case_analysis 0 [get_ports scan_en]

# The test clock is held low in this mode and only reaches the idle input of
# the core clock mux
set_case_analysis 0 [get_ports scan_clk]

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
# rx_clk interfaces: receive buses
# -----------------------------------------------------------------------------
# Each bus comes with its own forwarded rx_clk, so both delays count from the
# rx_clk port edge, with no tree latency. The top's wire and buffer from that
# port to the lane's rx_clk pin delay the capture clock beyond what the lane's
# own hold repair saw, so that hold is repaired here.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set rx_inputs [get_ports "rx_data$lane* rx_valid$lane"]
    set_input_delay -clock rx_clk$lane -max 1000 $rx_inputs
    set_input_delay -clock rx_clk$lane -min 0    $rx_inputs
}

# -----------------------------------------------------------------------------
# core_clk interfaces: coefficient stream, slot strobe, idle chains
# -----------------------------------------------------------------------------
# The canceller and the timing unit are clocked within 50 ps of the mean
# arrival at the port registers, so their minimum delays take those 50 ps
set core_side      [at_mean_arrival core_clk]
set neighbour_hold -50

set_input_delay  {*}$core_side -max 400             [get_ports coef_ready]
set_input_delay  {*}$core_side -min $neighbour_hold [get_ports coef_ready]
set_output_delay {*}$core_side -max 400             [get_ports {coef_valid coef_last coef_data*}]
set_output_delay {*}$core_side -min $neighbour_hold [get_ports {coef_valid coef_last coef_data*}]

set_input_delay  {*}$core_side -max 350             [get_ports slot_strobe]
set_input_delay  {*}$core_side -min $neighbour_hold [get_ports slot_strobe]

set_input_delay  {*}$core_side -max 400             [get_ports scan_in*]
set_input_delay  {*}$core_side -min 0               [get_ports scan_in*]
set_output_delay {*}$core_side -max 400             [get_ports scan_out*]
set_output_delay {*}$core_side -min 0               [get_ports scan_out*]

# -----------------------------------------------------------------------------
# hclk interface: configuration port
# -----------------------------------------------------------------------------
# The fabric is clocked within the same 50 ps of the mean arrival
set host_side    [at_mean_arrival hclk]
set host_inputs  [get_ports cfg_h* -filter "direction == input"]
set host_outputs [get_ports cfg_h* -filter "direction == output"]

set_input_delay  {*}$host_side -max 1800            $host_inputs
set_input_delay  {*}$host_side -min $neighbour_hold $host_inputs
set_output_delay {*}$host_side -max 1800            $host_outputs
set_output_delay {*}$host_side -min $neighbour_hold $host_outputs

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# Each raw reset is asserted at any time and released through a synchronizer
# of its own domain. It starts at its own clock's edge and its wire is bound
# to one period of that domain.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set_input_delay 0 -clock rx_clk$lane [get_ports rx_rst_n$lane]
}

# Core reset within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Configuration reset within one hclk period
set_max_delay $host_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Receive resets within one receive period, at the lanes' pins
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n*]
set_false_path -hold -from [get_ports rx_rst_n*]

# -----------------------------------------------------------------------------
# Crossings between hclk and core_clk
# -----------------------------------------------------------------------------
# Configuration and status cross by a request and acknowledge handshake through
# two-stage synchronizers. The held word must settle within one core period of
# its request, which is less than one source period either way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
