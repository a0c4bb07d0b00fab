# =============================================================================
# abstract.tcl
# Abstract and timing view of a placed partition, one corner a session
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(ABSTRACT_STAGE)

set corner $::env(CORNER)
set views  [file join $results views]
file mkdir $views

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The view is written without port drivers, which would count into every arc
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $views ${level}_$corner.lib]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}
