# =============================================================================
# global_place.tcl
# Timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 4_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

check_macros
check_supplies unplaced
save_stage 5_global_place
