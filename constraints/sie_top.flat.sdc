# =============================================================================
# sie_top.flat.sdc
# Lane crossings for flat timing of the top
# =============================================================================

# The top's constraints see each lane through its timing view, which has no
# path between its two clocks. Timed flat, the lanes' own crossings between
# rx_clk and core_clk appear, and take the lane's bound: FIFO words, Gray
# pointers and the two-sided reset settle within one core period.
#
# The port budgets are the functional mode's, read before this file. Flat,
# the receive buses still count from the rx_clk port edge, so their hold is
# timed through the top's clock wire and the lane's own tree. The core_clk
# budgets count from a mean arrival that takes in the lanes' registers too.
source [file join [file dirname [info script]] sie_grade.sdc]
set lanes       8

for {set lane 0} {$lane < $lanes} {incr lane} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
