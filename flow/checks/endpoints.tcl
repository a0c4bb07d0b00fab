# =============================================================================
# endpoints.tcl
# Setup endpoints near or past their limit, one corner
# =============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(CORNER)
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# A level is timed from its routed stage with its lanes as views. Flat, both
# netlists are timed with the parasitics that the own checks extracted. The
# port budgets count from the clock arrivals with wires, so the constraints
# are read behind the parasitics.
if {$::env(ENDPOINTS_SOURCE) eq "flat"} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_verilog $::env(LANE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design sie_top
    read_spef $::env(TOP_SPEF)
    foreach lane [get_cells -filter "ref_name == $lane_master" *] {
        read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
    }
    read_constraint_file $::env(SDC_FUNC)
    read_constraint_file $::env(SDC_FLAT)
    set_propagated_clock [all_clocks]
} else {
    read_views [list $corner]
    read_db [file join $results $::env(ENDPOINTS_STAGE).odb]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    extract_parasitics -ext_model_file $::env(RC_RULES)
    set spef [file rootname $::env(ENDPOINTS_FILE)].spef
    write_spef $spef
    read_spef $spef
    read_constraints
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
# The worst path into each endpoint whose setup slack is under the margin,
# with its start point, as slack (ps), endpoint and start point
set margin [expr {[info exists ::env(ENDPOINTS_MARGIN_PS)] ? $::env(ENDPOINTS_MARGIN_PS) : 20}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $margin -sort_by_slack]
if {![llength $paths]} {
    puts "no setup endpoint within $margin ps"
}
set out [open $::env(ENDPOINTS_FILE) w]
foreach path $paths {
    set slack [get_property $path slack]
    puts $out [format "%.1f\t%s\t%s" $slack [get_full_name [get_property $path endpoint]] \
                   [get_full_name [get_property $path startpoint]]]
}
close $out

# The worst paths in full
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "[llength $paths] setup endpoints within $margin ps written to $::env(ENDPOINTS_FILE)"

# -----------------------------------------------------------------------------
# Start points
# -----------------------------------------------------------------------------
# For each named group of start instances, the endpoints under the margin and
# the worst slack (ps) of the paths from it
if {[info exists ::env(ENDPOINTS_STARTS)]} {
    set out [open [file rootname $::env(ENDPOINTS_FILE)].starts w]
    foreach {label pattern} $::env(ENDPOINTS_STARTS) {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} {
            error "start group $label: no instance matches $pattern"
        }
        set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1000000 \
                       -endpoint_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        set under [llength [lsearch -all -inline -not [lmap path $paths { expr {[get_property $path slack] < 0} }] 0]]
        set line [format "%s\t%d\t%d\t%s\t%s" $label [llength $cells] $under $worst \
                      [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "-"}]]
        puts $out $line
        puts "start group $line"
    }
    close $out
}
