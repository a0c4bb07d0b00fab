# =============================================================================
# figures.tcl
# Hold buffers, SLVT, utilization and channels of a layout
# =============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set layout $::env(LAYOUT)
read_views
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? {pass} : {FAIL}}]  [string trimright $text]"
    if {!$ok} { incr ::failures }
}

# -----------------------------------------------------------------------------
# Cell shares
# -----------------------------------------------------------------------------
# The stage figures count the cells that each repair stage listed and that
# still stand. Without any list the hold share can't be told.
set lists [glob -nocomplain [file join $results hold_buffers_*.txt]]
verdict [llength $lists] "[llength $lists] hold-buffer lists in $results"

with_output_to_variable text { report_stage_figures final 0 }
puts $text
set figures [dict create]
foreach {match name value} [regexp -all -inline -line {^figure (\S+)\s+(\S+)$} $text] {
    dict set figures $name $value
}

set hold_pct [dict get $figures hold_area_pct]
verdict [expr {$hold_pct < 100.0 * $hold_buffer_budget}] [format \
    "hold buffers %.2f%% of the cell area (%d cells, %.1f of %.1f um2), under %.0f%%" \
    $hold_pct [dict get $figures hold_cells] [dict get $figures hold_area_um2] \
    [dict get $figures cell_area_um2] [expr {100.0 * $hold_buffer_budget}]]

set slvt_pct [dict get $figures slvt_pct]
verdict [expr {$slvt_pct <= 100.0 * $slvt_budget}] [format \
    "SLVT cells %.2f%% of %d cells, at most %.0f%%" $slvt_pct [dict get $figures cells] [expr {100.0 * $slvt_budget}]]

# -----------------------------------------------------------------------------
# Hold buffers by the paths they serve
# -----------------------------------------------------------------------------
# Each buffer is traced back through buffers and inverters to the start of its
# path, and forward through logic to the register, macro or port pins that it
# feeds. It is counted once, in the first class that fits, in this order.
set hold_classes {receive_bus macro_inputs scan boundary other}
set receive_ports {rx_data* rx_valid*}
set scan_pins {SI SE}

set block [ord::get_db_block]
set hold_names [dict create]
foreach name [hold_buffer_names final] { dict set hold_names $name 1 }

set clocked_masters [dict create]
proc clocked {master} {
    if {![dict exists $::clocked_masters $master]} {
        set found 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} { set found 1 }
        }
        dict set ::clocked_masters $master $found
    }
    dict get $::clocked_masters $master
}

proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set iterm
    }
}

proc receive_port {start} {
    if {[lindex $start 0] ne "port"} { return 0 }
    foreach pattern $::receive_ports {
        if {[string match $pattern [lindex $start 1]]} { return 1 }
    }
    return 0
}

# The lane's own pins at the top count as ports of the boundary
proc block_kind {master} {
    expr {[info exists ::lane_master] && [$master getName] eq $::lane_master ? "lane" : "macro"}
}

proc path_start {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set inputs [signal_pins $inst in]
        if {![llength $inputs]} { return none }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { return [block_kind $master] }
        if {[clocked $master]} { return register }
        if {![dict exists $::hold_names [$inst getName]] && [llength [signal_pins $inst in]] != 1} { return logic }
    }
    return logic
}

proc path_ends {inst} {
    set ends [dict create]
    set queue [lmap iterm [signal_pins $inst out] { $iterm getNet }]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < 2000} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set ends port 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [$sink getMaster]
            if {[$master isBlock]} {
                dict set ends [block_kind $master] 1
            } elseif {[clocked $master]} {
                dict set ends [expr {[[$iterm getMTerm] getName] in $::scan_pins ? "scan" : "register"}] 1
            } else {
                lappend queue {*}[lmap output [signal_pins $sink out] { $output getNet }]
            }
        }
    }
    dict keys $ends
}

set class_cells [dict create]
set class_area [dict create]
foreach class $hold_classes {
    dict set class_cells $class 0
    dict set class_area $class 0.0
}
foreach name [dict keys $hold_names] {
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL"} continue
    set start [path_start $inst]
    set ends [path_ends $inst]
    if {[receive_port $start]} {
        set class receive_bus
    } elseif {"macro" in $ends} {
        set class macro_inputs
    } elseif {"scan" in $ends} {
        set class scan
    } elseif {[lindex $start 0] in {port lane} || "port" in $ends || "lane" in $ends} {
        set class boundary
    } else {
        set class other
    }
    dict incr class_cells $class
    dict set class_area $class [expr {[dict get $class_area $class] + [cell_area $inst]}]
}

# The classes go to HOLD_FIGURES for the hold-buffer report of both levels
set hold_figures [open $::env(HOLD_FIGURES) w]
puts $hold_figures "level $level"
foreach name {cells cell_area_um2 hold_cells hold_area_um2 hold_area_pct slvt_pct} {
    puts $hold_figures "total $name [dict get $figures $name]"
}
puts $hold_figures "budget hold_area_pct [expr {100.0 * $hold_buffer_budget}]"
puts $hold_figures "budget slvt_pct [expr {100.0 * $slvt_budget}]"
puts $hold_figures "lists [llength $lists]"
foreach class $hold_classes {
    set line [format "class %s %d %.2f" $class [dict get $class_cells $class] [dict get $class_area $class]]
    puts $hold_figures $line
    puts "hold $line"
}
close $hold_figures

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# A partition is held to its planned utilization within half a percent, in
# the figure's own rounding. In the frozen outline the plan is the netlist's
# area with the planned growth, which the outline step gives, and that plan
# is held within a point of the target.
set utilization_tolerance 0.5
set outline_file [file join $::env(RESULTS) outline.tcl]
if {[file exists $outline_file]} {
    set channel [open $outline_file]
    if {[regexp {set utilization_planned ([0-9.]+)} [read $channel] -> planned]} {
        set utilization_planned $planned
    }
    close $channel
}
if {[info exists utilization]} {
    set placed_pct  [dict get $figures utilization_pct]
    set planned_pct [expr {100.0 * ([info exists utilization_planned] ? $utilization_planned : $utilization)}]
    set low  [expr {$planned_pct - $utilization_tolerance}]
    set high [expr {$planned_pct + $utilization_tolerance}]
    verdict [expr {$placed_pct >= $low && $placed_pct <= $high}] \
        [format "utilization %.1f%%, within %.1f to %.1f%% of the plan" $placed_pct $low $high]
    verdict [expr {abs($planned_pct - 100.0 * $utilization) <= 1.0}] \
        [format "utilization planned %.1f%%, within a point of the %.0f%% target" $planned_pct [expr {100.0 * $utilization}]]
}

# -----------------------------------------------------------------------------
# Channels between blocks
# -----------------------------------------------------------------------------
# Each block faces its nearest neighbour to the east and to the north over a
# channel as long as their common edge. A channel that holds no logic cell is
# plain and may be at most max_channel wide.
if {[info exists max_channel]} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [string map {\\ ""} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set channels {}
    foreach a $boxes {
        lassign $a name_a ax0 ay0 ax1 ay1
        foreach axis {x y} {
            set nearest {}
            foreach b $boxes {
                lassign $b name_b bx0 by0 bx1 by1
                if {$axis eq "x"} {
                    if {$bx0 < $ax1 || $by0 >= $ay1 || $ay0 >= $by1} continue
                    set channel [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
                } else {
                    if {$by0 < $ay1 || $bx0 >= $ax1 || $ax0 >= $bx1} continue
                    set channel [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
                }
                set gap [expr {$axis eq "x" ? $bx0 - $ax1 : $by0 - $ay1}]
                if {![llength $nearest] || $gap < [lindex $nearest 0]} {
                    set nearest [list $gap $name_b $channel]
                }
            }
            if {[llength $nearest]} { lappend channels [list $name_a {*}$nearest] }
        }
    }

    # Logic cells whose outline reaches into each channel
    set counts [lrepeat [llength $channels] 0]
    foreach inst [$block getInsts] {
        if {![logic_cell $inst]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set index 0
        foreach channel $channels {
            lassign [lindex $channel 3] cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
                lset counts $index [expr {[lindex $counts $index] + 1}]
            }
            incr index
        }
    }

    set widest_plain 0.0
    foreach channel $channels count $counts {
        lassign $channel name_a gap name_b
        set width [expr {double($gap) / $dbu}]
        set kind [expr {$count ? "logic ($count cells)" : "plain"}]
        puts [format "channel %-40s %-40s %7.2f um  %s" $name_a $name_b $width $kind]
        if {!$count} {
            set widest_plain [expr {max($widest_plain, $width)}]
            verdict [expr {$width <= $max_channel}] [format "plain channel %.2f um between %s and %s, at most %.1f um" \
                $width $name_a $name_b $max_channel]
        }
    }
    puts [format "figure widest_plain_channel_um  %.2f" $widest_plain]
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
