# =============================================================================
# abstract.tcl
# Abstract and timing view of a partition, one corner a session
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set stage $::env(ABSTRACT_STAGE)

# Behind the tree the clocks are propagated and the port budgets count from
# the mean arrival. A routed layout is extracted, a placed one estimated.
set routed [expr {$stage in {9_route 10_eco final}}]
set clocked [expr {$routed || $stage eq "8_cts"}]
if {$clocked} { set ::clock_tree_built 1 }
load_stage $stage
if {$clocked} { set_propagated_clock [all_clocks] }

set corner $::env(CORNER)
set views  [file join $results views]
file mkdir $views

set_routing_layers -signal $signal_layers -clock $clock_layers
if {$routed} {
    extract_routed views_$corner
} else {
    estimate_parasitics -placement
}

# The view is written without port drivers, which would count into every arc
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $views ${level}_$corner.lib]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}
