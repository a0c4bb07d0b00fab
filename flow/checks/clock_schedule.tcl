# =============================================================================
# clock_schedule.tcl
# Clock arrivals by domain and scheduled sink
# =============================================================================

# The arrivals of one corner go to SCHEDULE_FIGURES, where skew_schedule.py
# judges them with the other corners against the schedule and the limits
set figures [open $::env(SCHEDULE_FIGURES) w]
puts $figures "corner $corner"
puts $figures [format "period %.0f" $core_period_ps]

# -----------------------------------------------------------------------------
# Plan and scheduled sinks
# -----------------------------------------------------------------------------
foreach {group offsets} $clock_schedule_plan {
    foreach {plan_corner offset} $offsets {
        puts $figures "plan $group $plan_corner $offset"
    }
}
puts $figures "expected bank $lanes"
puts $figures "expected store $stores"

set scheduled [dict create]
foreach {pattern offset group} $clock_schedule {
    set pins [get_pins -quiet $pattern]
    verdict [llength $pins] "[llength $pins] pins of $pattern in the $group group"
    foreach pin $pins { dict set scheduled [get_full_name $pin] $group }
}

# A pin's arrival property is the extreme over every scene, so that the early
# and late arrival can come from different modes. Each is read from the
# scene's own arrival report instead.
proc scene_arrivals {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set arrivals [dict create]
    foreach {match clock early late} [regexp -all -inline {\((\S+) [\^v]\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict set arrivals $clock [list $early $late]
    }
    return $arrivals
}

proc sink_kind {pin} {
    set cell [$pin instance]
    if {[get_property $cell ref_name] ne $::ram_master} { return register }
    expr {[string match $::bank_pattern [get_full_name $cell]] ? "bank" : "store"}
}

# -----------------------------------------------------------------------------
# Arrivals in each mode
# -----------------------------------------------------------------------------
# Every register clock pin, macros included, joins the domain of the clock
# that reaches it through the muxes in func mode. In shift mode it counts both
# in that domain and in scan_clk, which reaches them all. Clock gates and muxes
# are no sinks, and a register that two clocks reach belongs to no domain. An
# arrival is the mean of the early and the late one, and the insertion delay
# is the late one.
set_mode func
set registers {}
foreach pin [all_registers -clock_pins] {
    set output [lindex [get_pins -of_objects [$pin instance] -filter "direction == output"] 0]
    if {$output ne "" && [sta::is_clock $output]} continue
    lappend registers $pin
}

set domains [dict create]
foreach mode {func shift} {
    set_mode $mode
    set sinks [dict create]
    if {$mode eq "func"} {
        set names [lmap clock [all_clocks] { get_name $clock }]
    } else {
        set names [lsort -unique [dict values $domains]]
    }
    foreach domain $names { dict set sinks $domain {} }
    set shared 0
    set unclocked {}
    set insertion 0.0
    foreach pin $registers {
        set name [get_full_name $pin]
        set arrivals [scene_arrivals $pin ${mode}_$corner]
        set clocks [dict keys $arrivals]
        if {![llength $clocks]} {
            lappend unclocked $name
            continue
        }
        if {[llength $clocks] > 1} {
            incr shared
            continue
        }
        lassign [dict get $arrivals [lindex $clocks 0]] early late
        if {$mode eq "func"} { dict set domains $name [lindex $clocks 0] }
        set domain [expr {[dict exists $domains $name] ? [dict get $domains $name] : [lindex $clocks 0]}]
        if {$domain eq "core_clk"} { set insertion [expr {max($insertion, $late)}] }
        set arrival [expr {($early + $late) / 2.0}]
        if {[dict exists $scheduled $name]} {
            puts $figures [format "sink %s %s %s %s %.2f" $mode [dict get $scheduled $name] [sink_kind $pin] $name $arrival]
            continue
        }
        dict lappend sinks $domain $arrival
        set clock [lindex $clocks 0]
        if {$clock ne $domain} { dict lappend sinks $clock $arrival }
    }
    verdict [expr {![llength $unclocked]}] \
        "$mode: [llength $unclocked] register clock pins without a clock arrival [join [lrange $unclocked 0 4] {, }]"
    puts $figures [format "unclocked %s %d" $mode [llength $unclocked]]
    puts $figures [format "shared %s %d" $mode $shared]
    puts $figures [format "insertion %s %.2f" $mode $insertion]

    # Scheduled sinks stay out of their domain's figures
    dict for {domain arrivals} $sinks {
        if {![llength $arrivals]} {
            puts $figures "domain $mode $domain 0"
            continue
        }
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        puts $figures [format "domain %s %s %d %.2f %.2f %.2f" $mode $domain [llength $arrivals] $low $mean $high]
        puts [format "%s %s skew %.1f ps at %s over %d registers" $mode $domain [expr {$high - $low}] $corner [llength $arrivals]]
    }
}
# -----------------------------------------------------------------------------
# Read paths of the scheduled macros
# -----------------------------------------------------------------------------
# The worst setup slack of the paths that start at each scheduled macro, which
# the report moves to the earliest arrival that the plan allows
set_mode func
foreach name [dict keys $scheduled] {
    set path [lindex [find_timing_paths -scenes func_$corner -path_delay max \
                          -from [[get_pins $name] instance] -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        puts $figures "reads func $name none"
        continue
    }
    puts $figures [format "reads func %s %.2f" $name [get_property $path slack]]
}

set_mode func
close $figures
