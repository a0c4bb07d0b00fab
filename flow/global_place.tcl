# =============================================================================
# global_place.tcl
# Timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 4_pdn

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# Units that the placer would pull toward the bank row are held in the north
# tier, in a box of the given width at its west end or centre. Other cells may
# share the box. The groups are made after the scan swap, which replaces flops.
if {[info exists regions]} {
    set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
    set ram_height [expr {[[[ord::get_db] findMaster $ram_master] getHeight] / double($dbu)}]
    source $::env(OUTLINE)
    set tier_low   [tcl::mathfunc::min {*}[lmap slot $store_slots { lindex $slot 1 }]]
    set tier_high  [expr {$tier_low + $ram_height}]
    foreach {name pattern side width} $regions {
        set x [expr {$side eq "west" ? [lindex $core 0] : ([lindex $die 2] - $width) / 2}]
        set region [odb::dbRegion_create [ord::get_db_block] $name]
        odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($tier_low * $dbu)}] \
            [expr {round(($x + $width) * $dbu)}] [expr {round($tier_high * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
        if {!$members} { error "region $name: no instance matches $pattern" }
        puts "region $name: $members instances, $width um wide at the $side of the north tier"
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

check_macros
check_supplies unplaced
save_stage 5_global_place
