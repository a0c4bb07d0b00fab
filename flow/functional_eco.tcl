# =============================================================================
# functional_eco.tcl
# Functional change added to the routed top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# The start is the signed-off layout as its final DEF holds it
read_views $repair_corners 1
read_def $::env(ECO_START_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
define_scenes $repair_modes $repair_corners
read_constraints $repair_modes
foreach mode [lreverse $repair_modes] {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_CELLS)

# Cells by name as the netlists write them
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set start_count [dict size $instances]
set placed_start [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} { dict set placed_start [$inst getName] 1 }
}

proc start_inst {name} {
    if {![dict exists $::instances $name]} { error "the start layout has no cell $name" }
    dict get $::instances $name
}

# A net of the cone: new, or the net on a pin of the start layout
proc eco_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
        pin {
            set net [[[start_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "$name/$pin has no net in the start layout" }
            dict set ::touched [$net getName] $net
            return $net
        }
        default { error "unknown net reference $reference" }
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $iterm connect $net
}

set touched [dict create]
set added   {}

# -----------------------------------------------------------------------------
# Cells out
# -----------------------------------------------------------------------------
# Fill comes out so that the new cells find room, and goes back before the
# router runs
remove_fillers

# -----------------------------------------------------------------------------
# New cones on the changed registers
# -----------------------------------------------------------------------------
set old_nets {}
foreach root $eco_roots {
    lassign $root name pin reference
    set iterm [[start_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend old_nets $old
    dict set touched [$old getName] $old
    $iterm connect [eco_net $reference]
}

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend added $inst
    foreach {pin reference} $pins { connect $inst $pin [eco_net $reference] }
}

# An added register takes the clock net of the changed register that it feeds
set added_flops {}
# Register names keep the escaped brackets that the start's names have in
# the database, so that the DEF, netlist and parasitics name them alike
foreach flop $eco_flops {
    lassign $flop name master twin pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    lappend added $inst
    lappend added_flops $name
    foreach {pin reference} $pins { connect $inst $pin [eco_net $reference] }
    set clock [[[start_inst $twin] findITerm CLK] getNet]
    connect $inst CLK $clock
    dict set touched [$clock getName] $clock
    puts "added register $name on clock net [$clock getName] of $twin"
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# A start cell whose outputs drive nothing is removed, and so in turn are the
# cells that fed only it. Registers, macros and clock cells stay.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} { return 0 }
    if {[string match {ICG*} [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { return 0 }
        }
    }
    return 1
}

set removed {}
set work $old_nets
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[catch {$net getName}]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![removable $inst]} continue
        foreach input [$inst getITerms] {
            set source [$input getNet]
            if {$source ne "NULL" && [$input isInputSignal] && ![$source isSpecial]} {
                lappend work $source
                dict set touched [$source getName] $source
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
    }
}

# Nets left without pins go with their wires
set deleted_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { dict unset touched $name; continue }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr deleted_nets
    }
}
puts "functional ECO: [llength $added] cells added, [llength $removed] removed, $deleted_nets nets deleted"

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# A cone's cells go next to the registers that they feed: each new cell starts
# at the mean of the placed cells that its outputs drive, round by round back
# from the changed registers. A cell whose loads are all new after that
# starts at the mean of every placed cell that it connects to. Each is then
# legalized into free sites while every start cell stays where it is.
proc mean_location {inst placed outputs_only} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {$outputs_only && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            if {$outputs_only && ![$other isInputSignal]} continue
            lassign [$neighbour getLocation] nx ny
            set x [expr {$x + $nx}]
            set y [expr {$y + $ny}]
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} { dict set placed [$inst getName] 1 }
}
set waiting $added
foreach outputs_only {1 0} {
    while {[llength $waiting]} {
        set located {}
        set still {}
        foreach inst $waiting {
            set location [mean_location $inst $placed $outputs_only]
            if {[llength $location]} { lappend located $inst $location } else { lappend still $inst }
        }
        if {![llength $located]} break
        foreach {inst location} $located {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
        set waiting $still
    }
}
if {[llength $waiting]} { error "[llength $waiting] new cells connect to no placed cell" }

# Legalized into free sites. Every start cell is held where it is until the
# repair is done, since the repair makes room for its buffers by moving the
# cells around them.
proc hold_start_places {} {
    set ::start_status [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $::placed_start [$inst getName]]} continue
        dict set ::start_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus FIRM
    }
}

proc release_start_places {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $::start_status [$inst getName]]
        }
    }
}

hold_start_places
detailed_placement

# -----------------------------------------------------------------------------
# Repair of the new paths
# -----------------------------------------------------------------------------
# Repair may size and buffer what the change adds, and leaves every start
# cell as it is
proc hold_start_cells {flag} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::placed_start [$inst getName]]} { $inst setDoNotTouch $flag }
    }
}

global_connect
hold_start_cells 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
hold_start_cells 0
detailed_placement
release_start_places
check_placement -verbose
global_connect

# Every cell that the ECO or its repair added, and its nets
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $placed_start [$inst getName]]} { lappend added $inst }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}

set lx 1e9
set ly 1e9
set ux 0
set uy 0
foreach inst $added {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "new cells within (%.1f %.1f) to (%.1f %.1f) um" \
    [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [expr {double($ux) / $dbu}] [expr {double($uy) / $dbu}]]

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------
# The router keeps the wires of the nets that it is not given. A touched net
# loses its wires and is routed again whole, and so is every new net.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $touched $name] || [string match eco_* $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set touched $name $net
    }
}
puts "nets routed again: [dict size $touched]"

global_route -congestion_iterations 100 -verbose
filler_placement $fill_cells
global_connect
detailed_route -output_drc [file join $results 10_eco_drc.rpt] -droute_end_iter 64 -verbose 1
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing on the extracted layout
# -----------------------------------------------------------------------------
extract_routed 10_eco
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

set channel [open [file join $results eco_changes.txt] w]
foreach inst $added { puts $channel "added [$inst getName]" }
foreach name $removed { puts $channel "removed $name" }
foreach name [lsort [dict keys $touched]] { puts $channel "rerouted $name" }
close $channel

report_stage_figures 10_eco
check_supplies
save_stage 10_eco
