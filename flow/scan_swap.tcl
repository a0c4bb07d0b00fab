# =============================================================================
# scan_swap.tcl
# Flip-flops to their scan twins
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# Shift enable reaches every scan flop; the chains are stitched after placement
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable_net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# DFFHQNx and SDFHx share the pins CLK, D and QN. The new cell keeps the old
# name, so registers still pair by name with the source.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        if {[[$inst getMaster] isSequential]} { lappend kept $master }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "no scan twin for $master" }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

puts "scan flops: $swapped"
foreach master [lsort -unique $kept] {
    puts "kept out of the chains: [llength [lsearch -all $kept $master]] $master"
}

save_stage 3_scan
