# =============================================================================
# power_grid.tcl
# Supply connections and the power grid
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] $level.grid.tcl]
pdngen

check_supplies unplaced
save_stage 4_pdn
