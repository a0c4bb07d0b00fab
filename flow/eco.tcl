# =============================================================================
# eco.tcl
# Last timing repair on the extracted routed layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 9_route $repair_corners $repair_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract_and_report {} {
    extract_routed 10_eco
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc limit_violations {} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    regexp -all -line {VIOLATED} $report
}

# -----------------------------------------------------------------------------
# Misses on the extracted layout
# -----------------------------------------------------------------------------
extract_and_report
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits      [limit_violations]
puts [format "extracted routed layout: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limits]

set before_hold [cell_names]
if {$setup_slack >= 0 && $hold_slack >= 0 && !$limits} {
    puts "nothing to repair: the routed layout is passed on unchanged"
} else {
    # -------------------------------------------------------------------------
    # Repair, then route the changed nets again
    # -------------------------------------------------------------------------
    # Fill comes out so that new cells find room, and goes back before the
    # router runs, as in the routing stage
    remove_fillers
    global_route -start_incremental
    if {$limits} { repair_design }
    if {$setup_slack < 0} { repair_timing -setup -setup_margin 0 }
    set before_hold [cell_names]
    if {$hold_slack < 0} { repair_timing -hold -hold_margin 0 }
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc [file join $results 10_eco_drc.rpt] -droute_end_iter 64 -verbose 1
    check_placement -verbose
    extract_and_report
}
record_hold_buffers 10_eco $before_hold
report_stage_figures 10_eco

check_supplies
save_stage 10_eco
