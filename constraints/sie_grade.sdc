# =============================================================================
# sie_grade.sdc
# Core clock period of the speed grade
# =============================================================================

# The block has two speed grades: core_clk at 1.125 GHz (888 ps) and at
# 1.2 GHz (833 ps, rounded down to the whole picosecond). Everything else in
# these constraints is the same for both. One layout serves both grades: the
# flow builds and repairs at 833 ps, and sign-off times each grade with its
# own setting of CORE_PERIOD_PS. Without the setting, the constraints are
# those of the 1.125 GHz grade.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 888
}
if {$core_period ni {888 833}} {
    error "CORE_PERIOD_PS is '$core_period': the grades are 888 and 833 ps"
}
