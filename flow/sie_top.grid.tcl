# =============================================================================
# sie_top.grid.tcl
# Power grid of the top level, mesh on M8 and M9
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# -----------------------------------------------------------------------------
# Rails and straps
# -----------------------------------------------------------------------------
# M5 and M6 serve the top's own rows and stop at the lanes, which own those
# layers. M7 crosses the lanes and lands on their M6 supply pins.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7

# The mesh is fed from bumps on a 50 um pitch, so each net has a strap under
# every bump. Over the two macro tiers, which draw the most current, the M8
# straps are at the widest the layer allows and twice as dense.
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set die_top   [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]
set tier_base $die_top
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        set tier_base [expr {min($tier_base, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set mesh_pitch  [expr {$bump_pitch / 2}]
set lane_straps [expr {int(($tier_base - 4.0) / $mesh_pitch)}]
set tier_straps [expr {int(($die_top - $tier_base - 4.0) / ($mesh_pitch / 2))}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch \
    -offset 4.0 -number_of_straps $lane_straps
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch [expr {$mesh_pitch / 2}] \
    -offset [expr {$tier_base - 2.0}] -number_of_straps $tier_straps
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 4.0

# -----------------------------------------------------------------------------
# Vias
# -----------------------------------------------------------------------------
# Cuts between M6 and M7, and between M8 and M9, are spread to the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Memory supply pins are M4 bars across the macro, which the M5 straps cross
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $ram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# Lane supply pins are its M6 straps, which the M7 straps cross
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
