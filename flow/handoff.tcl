# =============================================================================
# handoff.tcl
# Parasitics and resolved constraints of a final layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set mode    $::env(MODE)
set handoff [file join $results handoff]
file mkdir $handoff

read_views SS
read_db [file join $results final.odb]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
# The constraints are read behind it, since their budgets count from the
# clock arrivals with wires.
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $::env(RC_RULES)
if {$mode eq "func"} {
    write_spef [file join $handoff $level.spef]
}
read_constraint_file $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets are written as resolved against this layout's clock tree,
# so the file stands without the helper procedures
write_sdc -no_timestamp [file join $handoff $level.$mode.sdc]
