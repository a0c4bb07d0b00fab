# =============================================================================
# handoff.tcl
# Parasitics and resolved constraints of a final layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set mode    $::env(MODE)
set name    $::env(HANDOFF_NAME)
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

# The parasitics do not depend on the grade, so they are written once, by
# the functional session of the 1.125 GHz grade
if {$mode eq "func" && $name eq $level} {
    write_spef [file join $handoff $level.spef]
}

read_constraint_file $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]

# The grade's period must have reached the functional constraints
if {$mode eq "func"} {
    set period [get_property [get_clocks core_clk] period]
    if {abs($period - $::env(CORE_PERIOD_PS)) > 0.5} {
        error "core_clk period is $period ps, the grade's is $::env(CORE_PERIOD_PS) ps"
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets are written as resolved against this layout's clock tree,
# so the file stands without the helper procedures
write_sdc -no_timestamp [file join $handoff $name.$mode.sdc]
