# =============================================================================
# final.tcl
# Fill check, budgets, final database and netlist
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 10_eco

# Fill went in before detailed routing. Gaps that an ECO left are filled here,
# and a decap that lands beside routed wire is a spacing hazard, so the count
# is printed.
set before [cell_names]
filler_placement $fill_cells
set added [expr {[dict size [cell_names]] - [dict size $before]}]
puts "fill cells added after routing: $added"

global_connect
check_placement -verbose
check_macros
check_supplies
puts "antenna violations: [check_antennas]"

# -----------------------------------------------------------------------------
# Budgets
# -----------------------------------------------------------------------------
report_stage_figures final 0
set hold_share [dict get $stage_figures hold_share]
set slvt_share [dict get $stage_figures slvt_share]
if {$hold_share > $hold_buffer_budget} {
    error [format "hold buffers take %.2f%% of the cell area, over the budget of %.0f%%" [expr {100 * $hold_share}] [expr {100 * $hold_buffer_budget}]]
}
if {$slvt_share > $slvt_budget} {
    error [format "SLVT cells are %.2f%% of the cells, over the budget of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_budget}]]
}

save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] [file join $results final.v]
