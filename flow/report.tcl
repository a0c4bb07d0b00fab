# =============================================================================
# report.tcl
# Timing and clock figures of a stage at one corner
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set stage $::env(REPORT_STAGE)
set ::clock_tree_built 1
load_stage $stage [list $::env(CORNER)] $repair_modes

set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage in {9_route 10_eco final}} {
    extract_routed report_${stage}_$::env(CORNER)
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Latency at the register clock pins of each clock, gates and muxes left out.
# A register that two clocks of one mode reach counts for neither.
foreach mode [lreverse $repair_modes] {
    set_mode $mode
    set owners [dict create]
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] { dict lappend owners [get_full_name $pin] [get_name $clock] }
    }
    foreach clock [all_clocks] {
        set latencies {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[llength [dict get $owners [get_full_name $pin]]] > 1} continue
            if {[sta::is_clock [lindex [get_pins -of_objects [$pin instance] -filter "direction == output"] 0]]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} { lappend latencies $arrival }
        }
        if {![llength $latencies]} continue
        set low  [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set name [get_name $clock]
        puts [format "figure %s_registers        %d" $name [llength $latencies]]
        puts [format "figure %s_latency_min_ps   %.1f" $name $low]
        puts [format "figure %s_latency_mean_ps  %.1f" $name $mean]
        puts [format "figure %s_latency_max_ps   %.1f" $name $high]
        puts [format "figure %s_skew_ps          %.1f" $name [expr {$high - $low}]]
    }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input fanout} -digits 1
report_checks -path_delay min -fields {slew cap input fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold misses by endpoint pin, to tell scan shift paths from data paths
set misses [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set kind [lindex [split $pin /] end]
    dict incr misses $kind
}
dict for {kind count} $misses { puts "hold misses at $kind pins: $count" }

# Worst and total negative slack of each mode at this corner
foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts [format "figure %s_%s_wns_ps  %.1f" [$scene name] $check $worst]
        puts [format "figure %s_%s_tns_ps  %.1f" [$scene name] $check $total]
    }
}

report_stage_figures $stage
