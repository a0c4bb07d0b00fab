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
proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] { read_lef $lef }
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)] { read_liberty $lib }
}

proc read_constraints {} {
    set ::free_ports [expr {[info exists ::env(FREE_PORTS)] && $::env(FREE_PORTS)}]
    set sdc $::env(SDC_FUNC)
    with_output_to_variable messages { read_sdc $sdc }
    puts $messages
    check_constraints_matched $messages $sdc
    source $::env(RC_SCRIPT)
    set_dont_use $::env(DONT_USE)
}

proc load_stage {name} {
    read_views
    read_db [file join $::results $name.odb]
    read_constraints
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

# Inputs without a delay are left out, since asynchronous inputs have none
proc check_endpoints {} {
    with_output_to_variable report { check_setup -verbose }
    puts $report
    foreach check {-unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks} {
        with_output_to_variable report { check_setup -verbose $check }
        if {[string trim $report] ne ""} { error "check_setup $check:\n$report" }
    }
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
