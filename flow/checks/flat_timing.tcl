# =============================================================================
# flat_timing.tcl
# Flat timing of both levels at one corner
# =============================================================================

source [file join [file dirname [info script]] .. common.tcl]

# -----------------------------------------------------------------------------
# Parasitics of one level
# -----------------------------------------------------------------------------
# The flat netlist carries no layout, so each level is extracted from its own
# routed database first, in a session of its own. Before the final stage the
# netlist is written here as well.
if {[info exists ::env(EXTRACT_DB)]} {
    read_views
    read_db $::env(EXTRACT_DB)
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(SPEF)
    if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
        write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $::env(NETLIST)
    }
    exit
}

set corner $::env(CORNER)
set modes  {func shift}

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? {pass} : {FAIL}}]  [string trimright $text]"
    if {!$ok} { incr ::failures }
}

proc finish {} {
    puts "$::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sie_top

set copies [get_cells -quiet -filter "ref_name == $lane_master" *]
verdict [expr {[llength $copies] == $lanes}] "[llength $copies] copies of $lane_master in the top netlist, $lanes planned"

# The scenes stand before the parasitics are read, so that every mode is
# timed with them
define_scenes $modes [list $corner]
read_spef $::env(TOP_SPEF)
foreach lane $copies {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# A net that no file describes would be timed without wire. Outputs that drive
# nothing (the carry outputs of some full adders) have no net to describe.
foreach mode $modes {
    set_mode $mode
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare {}
    set partial {}
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated} $line]} { set section bare; continue }
        if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} continue
        if {$section eq "partial"} { lappend partial $name; continue }
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
            lappend bare $name
        }
    }
    verdict [expr {![llength $bare]}] "$mode: [llength $bare] driven nets without parasitics [join [lrange $bare 0 4] {, }]"
    verdict [expr {![llength $partial]}] "$mode: [llength $partial] nets with parasitics for part of their pins [join [lrange $partial 0 4] {, }]"
}
if {$failures} finish

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, so the constraints are
# read as behind the tree, once the parasitics stand
set ::clock_tree_built 1
foreach mode $modes {
    read_constraint_file $::env(SDC_[string toupper $mode]) $mode
}

# The lanes' own crossings appear only when they are timed flat
set_mode func
read_constraint_file $::env(SDC_FLAT) func
foreach mode [lreverse $modes] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# The run must name its grade, and the constraints must have taken its period
set_mode func
set core_period_ps [get_property [get_clocks core_clk] period]
set grade [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : "unset"}]
puts [format "figure core_clk_period_ps  %.1f" $core_period_ps]
verdict [expr {[string is double -strict $grade] && abs($core_period_ps - $grade) < 0.5}] \
    [format "core_clk period %.1f ps, grade %s ps" $core_period_ps $grade]

# -----------------------------------------------------------------------------
# Slack by mode
# -----------------------------------------------------------------------------
# A scene without a timed path has nothing to show, and fails. A miss is
# named by its worst endpoint.
set scenes [dict create]
foreach scene [sta::scenes] { dict set scenes [$scene name] $scene }
foreach mode $modes {
    set name ${mode}_$corner
    set scene [dict get $scenes $name]
    report_checks -scenes $name -path_delay max -group_path_count 5 -format end
    report_checks -scenes $name -path_delay min -group_path_count 5 -format end
    report_checks -scenes $name -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -scenes $name -path_delay min -fields {slew cap fanout} -digits 1

    foreach {check side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts [format "figure %s_%s_wns_ps  %.1f" $name $check $worst]
        puts [format "figure %s_%s_tns_ps  %.1f" $name $check $total]
        if {abs($worst) > 1e6} {
            verdict 0 "flat $name $check has no timed path"
            continue
        }
        set text [format "flat %s %s WNS %.1f ps, TNS %.1f ps" $name $check $worst $total]
        if {$worst < 0} {
            set path [lindex [find_timing_paths -scenes $name -path_delay $side -group_path_count 1 -sort_by_slack] 0]
            append text " at [get_full_name [get_property $path endpoint]]"
        }
        verdict [expr {$worst >= 0}] $text
    }
}

source [file join [file dirname [info script]] clock_schedule.tcl]

# -----------------------------------------------------------------------------
# Stream timing from the core_clk port, for the integration notes
# -----------------------------------------------------------------------------
# The stream's budgets count from the mean core_clk arrival at the block's
# registers, which the canceller's clock must follow within 50 ps. These
# figures give that arrival and the stream's output times from the core_clk
# port edge, latest and earliest, at this corner. They are reported, not
# judged, but a missing one fails.
set_mode func
set mean [mean_clock_arrival core_clk func_$corner]
if {$mean <= 0} {
    verdict 0 "no mean core_clk arrival at $corner"
} else {
    puts [format "figure func_%s_core_clk_mean_arrival_ps  %.1f" $corner $mean]
}
set stream_outputs [get_ports {coef_valid coef_last coef_data*}]
foreach {side name} {max latest min earliest} {
    set path [lindex [find_timing_paths -scenes func_$corner -path_delay $side -to $stream_outputs -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        verdict 0 "stream outputs have no timed $side path at $corner"
        continue
    }
    report_checks -scenes func_$corner -path_delay $side -to [get_property $path endpoint] -fields {slew cap fanout} -digits 1
    set arrival [get_property $path arrival]
    puts [format "figure func_%s_stream_output_%s_ps  %.1f" $corner $name $arrival]
    puts [format "report stream output %s from the core_clk port edge at %s: %.1f ps (%s), mean core_clk arrival %.1f ps" \
        $name $corner $arrival [get_full_name [get_property $path endpoint]] $mean]
}
finish
