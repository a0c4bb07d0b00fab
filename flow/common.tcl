# =============================================================================
# common.tcl
# Views, stage loading and saving, and flow checks
# =============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS)

source [file join [file dirname [info script]] $level.tcl]
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# A view is written with the one corner named in CORNER. The repair stages pass
# their corners, which are then timed together in one session. With modes as
# well, each mode and corner is a scene of its own that picks its libraries.
proc read_views {{corners {}} {scenes 0}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] { read_lef $lef }
    if {![llength $corners]} {
        set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
    }
    set ::session_corners $corners
    if {[llength $corners] == 1 || $scenes} {
        foreach corner $corners {
            foreach lib [corner_libs $corner] { read_liberty $lib }
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
}

proc corner_libs {corner} {
    concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)
}

# A session with several corners tells the constraints which one is slow, for
# the mean clock arrivals that they count from
proc read_constraint_file {sdc {mode ""}} {
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    unset -nocomplain ::slow_corner
    if {[info exists ::session_corners] && [llength $::session_corners] > 1} {
        set ::slow_corner [expr {$mode eq "" ? "SS" : "${mode}_SS"}]
    }
    with_output_to_variable messages { read_sdc {*}$options $sdc }
    puts $messages
    check_constraints_matched $messages $sdc
}

# Functional constraints alone, or each mode's under its own name
proc read_constraints {{modes {}}} {
    set ::free_ports [expr {[info exists ::env(FREE_PORTS)] && $::env(FREE_PORTS)}]
    if {![llength $modes]} {
        read_constraint_file $::env(SDC_FUNC)
    }
    foreach mode $modes {
        read_constraint_file $::env(SDC_[string toupper $mode]) $mode
    }
    source $::env(RC_SCRIPT)
    set_dont_use $::env(DONT_USE)
    apply_output_hold_margins $modes
}

# Behind the tree, outputs named in the level's settings keep more hold in
# hand than their budget, as a more negative minimum output delay
proc apply_output_hold_margins {modes} {
    if {![info exists ::output_hold_margins]} return
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    foreach {mode clock pattern margin} $::output_hold_margins {
        if {[llength $modes]} {
            if {$mode ni $modes} continue
            set_mode $mode
        } elseif {$mode ne "func"} {
            continue
        }
        set_output_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] [get_ports $pattern]
        puts "output hold margin: $margin ps on $pattern in $mode"
    }
}

# The scenes stand before their constraints are read, so that the port budgets
# find the tree's arrival in each of them
proc define_scenes {modes corners} {
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
        }
    }
}

# Behind the tree every mode's clocks are propagated. Commands that name no
# scene then act in the first mode.
proc load_stage {name {corners {}} {modes {}}} {
    read_views $corners [llength $modes]
    read_db [file join $::results $name.odb]
    if {[llength $modes]} { define_scenes $modes $corners }
    read_constraints $modes
    foreach mode [lreverse $modes] {
        set_mode $mode
        if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    }
}

# Parasitics of a routed layout go to the timer through a SPEF of the stage
proc extract_routed {name} {
    set spef [file join $::results $name.spef]
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $spef
    read_spef $spef
}

proc save_stage {name} {
    write_db  [file join $::results $name.odb]
    write_def [file join $::results $name.def]
}

# -----------------------------------------------------------------------------
# Flow checks
# -----------------------------------------------------------------------------
# A constraint whose object is missing only warns while it is read, so the
# messages are searched and the stage stops there.
proc check_constraints_matched {messages sdc} {
    set missing [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $missing]} {
        error "constraints in $sdc match nothing:\n[join $missing \n]"
    }
}

# Inputs without a delay are left out, since asynchronous inputs have none.
# Behind the tree the timer lists an input port that drives nothing (the AHB
# inputs that the register file ignores) as an unconstrained endpoint once its
# delay counts from a reference pin; such a port has no path, and is named.
proc check_endpoints {} {
    with_output_to_variable report { check_setup -verbose }
    puts $report
    foreach check {-unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks} {
        with_output_to_variable report { check_setup -verbose $check }
        set kept {}
        foreach line [split $report \n] {
            set name [string trim $line]
            if {$name eq "" || [string match {Warning: There are *} $name]} continue
            if {$check eq "-unconstrained_endpoints" && [unloaded_input $name]} {
                puts "input without loads, not an endpoint: $name"
                continue
            }
            lappend kept $line
        }
        if {[llength $kept]} { error "check_setup $check:\n$report" }
    }
}

proc unloaded_input {name} {
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "input"} { return 0 }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { return 1 }
    expr {[llength [$net getITerms]] == 0}
}

# Every supply pin is on its net, and every shape of the grid is joined to it.
# Before legal placement the cells stand off the rails, so only the grid is
# traced.
proc check_supplies {{stage placed}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    foreach net {VDD VSS} { check_power_grid -net $net {*}$options }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} { error "macro $name is not fixed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
}

# -----------------------------------------------------------------------------
# Stage figures
# -----------------------------------------------------------------------------
proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

proc cell_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Cells that count into the logic: no taps, fill or decaps
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { return 0 }
    expr {![string match {TAPCELL*} [$master getName]] && ![string match {DECAP*} [$master getName]]
          && ![string match {FILLER*} [$master getName]]}
}

# The cells that each stage's hold repair added are listed beside the stage,
# so that later stages can still count them
set repair_stages {8_cts 9_route 10_eco}

proc record_hold_buffers {stage before} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]] && [logic_cell $inst]} { lappend added [$inst getName] }
    }
    set channel [open [file join $::results hold_buffers_$stage.txt] w]
    foreach name $added { puts $channel $name }
    close $channel
    puts "hold repair added [llength $added] cells"
}

proc hold_buffer_names {stage} {
    set names {}
    set last [lsearch $::repair_stages $stage]
    foreach earlier [lrange $::repair_stages 0 [expr {$last < 0 ? "end" : $last}]] {
        set file [file join $::results hold_buffers_$earlier.txt]
        if {![file exists $file]} continue
        set channel [open $file]
        lappend names {*}[split [string trim [read $channel]] \n]
        close $channel
    }
    lsort -unique $names
}

proc report_stage_figures {stage {timed 1}} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        if {![logic_cell $inst]} continue
        incr cells
        set area [expr {$area + [cell_area $inst]}]
        if {[string match {*_SL} [[$inst getMaster] getName]]} { incr slvt }
    }

    set hold_count 0
    set hold_area 0.0
    foreach name [hold_buffer_names $stage] {
        set inst [$block findInst $name]
        if {$name eq "" || $inst eq "NULL"} continue
        incr hold_count
        set hold_area [expr {$hold_area + [cell_area $inst]}]
    }

    set core [$block getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set placed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
        set placed [expr {$placed + [cell_area $inst]}]
    }

    set ::stage_figures [dict create hold_share [expr {$hold_area / $area}] slvt_share [expr {double($slvt) / $cells}]]
    puts [format "figure cells             %d" $cells]
    puts [format "figure cell_area_um2     %.1f" $area]
    puts [format "figure utilization_pct   %.1f" [expr {100.0 * $placed / $core_area}]]
    puts [format "figure hold_cells        %d" $hold_count]
    puts [format "figure hold_area_um2     %.1f" $hold_area]
    puts [format "figure hold_area_pct     %.2f" [expr {100.0 * $hold_area / $area}]]
    puts [format "figure slvt_pct          %.2f" [expr {100.0 * $slvt / $cells}]]
    if {!$timed} return
    puts [format "figure setup_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts [format "figure hold_wns_ps       %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_tns -max -digits 1
    report_tns -min -digits 1
}
