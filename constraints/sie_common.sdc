# =============================================================================
# sie_common.sdc
# Units, speed grade and on-chip variation for every mode
# =============================================================================

set_units -time ps -capacitance fF

# Core clock period of the grade: core_period
source [file join [file dirname [info script]] sie_grade.sdc]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
