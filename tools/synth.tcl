# =============================================================================
# synth.tcl
# Synthesis of one level to mapped cells
# =============================================================================

set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries and sources
# -----------------------------------------------------------------------------
# The first library sets the units, so the cells come before the memory view
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] { read_liberty $lib }
set_dont_use $::env(DONT_USE)

foreach box $::env(SYNTH_BLACKBOXES) { read_rtl -blackbox $box }
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep the names of the source, so that the sign-off RTL check can
# pair them. Without the same polarity a register may hold its complement,
# which the equivalence check refuses.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

set ::free_ports 0
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

# -----------------------------------------------------------------------------
# Build and reports
# -----------------------------------------------------------------------------
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)

report_cell_usage -flat
report_design_area
report_checks -path_count 10 -format end
report_checks -path_count 3
