# =============================================================================
# clock_tree.tcl
# Clock trees, then setup and hold repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 7_place $repair_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "clock gates sized to $clock_gate_cell: $gates"
detailed_placement

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# core_clk reaches the registers directly and through the clock gates, rx_clk
# through the receive clock mux. The tree builder takes its SLVT buffers by
# name, and they stay barred from every other repair.
# A level with a clock schedule sets each offset as a latency on its sinks'
# clock pins, which the tree builder builds as skew and then removes.
set schedule_options {}
if {[info exists clock_schedule]} {
    foreach {pattern offset group} $clock_schedule {
        set pins [get_pins $pattern]
        if {![llength $pins]} { error "clock schedule: $pattern matches no pin" }
        set_clock_latency $offset $pins
        puts "clock schedule: [llength $pins] $group pins at $offset ps"
    }
    set schedule_options -latency_as_skew
}
if {[info exists clock_balance]} {
    foreach {pattern offset group} $clock_balance {
        set pins [get_pins $pattern]
        if {![llength $pins]} { error "clock balance: $pattern matches no pin" }
        set_clock_latency $offset $pins
        puts "clock balance: [llength $pins] $group pins at $offset ps"
    }
}

unset_dont_use [concat $clock_buffers $clock_root_buffer]
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span \
    -balance_levels \
    -repair_clock_nets \
    {*}$schedule_options
set_dont_use $::env(DONT_USE)

# The port budgets now count from the tree's mean arrival, so the constraints
# are read again. Reading them also resets the clock wire estimate.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Chains by leaf
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_reorder.tcl]
reorder_chains
estimate_parasitics -placement

puts "clock tree built"
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_stage_figures 8_cts

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement

set before_hold [cell_names]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
record_hold_buffers 8_cts $before_hold

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
optimize_mirroring
global_connect
check_placement -verbose
check_supplies
check_endpoints

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input fanout} -digits 1
report_checks -path_delay min -fields {slew cap input fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage_figures 8_cts

save_stage 8_cts
