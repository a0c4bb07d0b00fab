# =============================================================================
# route.tcl
# Global routing, repair on the routes, detailed routing
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 8_cts $repair_corners $repair_modes

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set congestion [file join $results 9_route_congestion.rpt]

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_stage_figures 8_cts

# -----------------------------------------------------------------------------
# Repair on the global routes
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

# The hold buffers land where the incremental routes leave a few gcell edges
# over capacity, and an incremental route rips up only the nets around them.
# The routes that detailed routing follows therefore come from a new global
# route of the whole block.
set before_hold [cell_names]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
record_hold_buffers 9_route $before_hold

global_connect
check_placement -verbose
report_stage_figures 9_route

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so the check is expected to
# find nothing. It runs to show that.
puts "antenna violations on global routes: [check_antennas]"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fill and decaps go in before detailed routing, which then routes around their
# M1 shapes. Decaps added after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route \
    -output_drc [file join $results 9_route_drc.rpt] \
    -droute_end_iter 64 \
    -verbose 1

puts "antenna violations on detailed routes: [check_antennas]"
check_placement -verbose
check_supplies
save_stage 9_route
