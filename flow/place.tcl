# =============================================================================
# place.tcl
# Port buffers, electrical repair and detailed placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
buffer_ports
repair_design

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_macros
check_supplies
check_endpoints

# -----------------------------------------------------------------------------
# Reports at the slow corner
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 7_place
