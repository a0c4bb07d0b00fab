# =============================================================================
# clock_schedule.tcl
# Clock arrivals at every register against the schedule
# =============================================================================

# Limits of the specification (ps)
set insertion_limit  595
set skew_limit       100
set offset_limit     120
set plan_tolerance   15

set_mode func

# -----------------------------------------------------------------------------
# Sinks by domain and scheduled group
# -----------------------------------------------------------------------------
set scheduled [dict create]
foreach {pattern offset group} $clock_schedule {
    set pins [get_pins -quiet $pattern]
    verdict [llength $pins] "[llength $pins] pins of $pattern in the $group group"
    foreach pin $pins { dict set scheduled [get_full_name $pin] $group }
}

# Every register clock pin, macros included, joins the domain of the clock
# that reaches it through the muxes in this mode. Clock gates and muxes are no
# sinks, and a register that two clocks reach belongs to neither domain. An
# arrival is the mean of the early and the late one, and the insertion delay
# is the late one.
set sinks [dict create]
set shared 0
set unclocked {}
set insertion 0.0
foreach pin [all_registers -clock_pins] {
    set output [lindex [get_pins -of_objects [$pin instance] -filter "direction == output"] 0]
    if {$output ne "" && [sta::is_clock $output]} continue
    set name [get_full_name $pin]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![llength $clocks] || ![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        incr shared
        continue
    }
    set group [lindex $clocks 0]
    if {$group eq "core_clk"} {
        if {[dict exists $scheduled $name]} { set group [dict get $scheduled $name] }
        set insertion [expr {max($insertion, $late)}]
    }
    dict lappend sinks $group [expr {($early + $late) / 2.0}]
}
verdict [expr {![llength $unclocked]}] "[llength $unclocked] register clock pins without a clock arrival [join [lrange $unclocked 0 4] {, }]"
puts "registers reached by two clocks in func mode: $shared"

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
proc summary {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] $low $mean $high
}

set rows {}
set domains [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach domain [linsert [lsearch -all -inline -not $domains core_clk] 0 core_clk] {
    if {![dict exists $sinks $domain]} {
        verdict 0 "$domain has no register at $corner"
        continue
    }
    lassign [summary [dict get $sinks $domain]] count low mean high
    set spread [expr {$high - $low}]
    set ok [expr {$spread <= $skew_limit}]
    verdict $ok [format "%s skew %.1f ps at %s, at most %d ps" $domain $spread $corner $skew_limit]
    lappend rows [list $domain $count $low $mean $high - - [expr {$ok ? "pass" : "FAIL skew"}]]
    if {$domain ne "core_clk"} continue

    # Each scheduled group against the mean of the other core_clk registers
    foreach group [lsort -unique [dict values $scheduled]] {
        if {![dict exists $sinks $group]} {
            verdict 0 "scheduled group $group has no core_clk register"
            continue
        }
        lassign [summary [dict get $sinks $group]] group_count group_low group_mean group_high
        set offset [expr {$group_mean - $mean}]
        set plan [dict get $clock_schedule_plan $group $corner]
        set group_spread [expr {$group_high - $group_low}]
        set checks [list \
            skew   [expr {$group_spread <= $skew_limit}] \
                   [format "%s skew %.1f ps at %s, at most %d ps" $group $group_spread $corner $skew_limit] \
            offset [expr {abs($offset) <= $offset_limit}] \
                   [format "%s offset %.1f ps at %s, at most %d ps" $group $offset $corner $offset_limit] \
            plan   [expr {abs($offset - $plan) <= $plan_tolerance}] \
                   [format "%s offset %.1f ps at %s against the plan of %d ps, within %d ps" \
                       $group $offset $corner $plan $plan_tolerance]]
        set faults {}
        foreach {fault passed text} $checks {
            verdict $passed $text
            if {!$passed} { lappend faults $fault }
        }
        set result [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "pass"}]
        lappend rows [list $group $group_count $group_low $group_mean $group_high [format %.1f $offset] $plan $result]
    }
}

# The insertion limit holds at the slow corner, and the others are reported
if {$corner eq "SS"} {
    verdict [expr {$insertion <= $insertion_limit}] \
        [format "core_clk insertion delay %.1f ps at %s, at most %d ps" $insertion $corner $insertion_limit]
} else {
    puts [format "core_clk insertion delay %.1f ps at %s" $insertion $corner]
}

# -----------------------------------------------------------------------------
# Skew schedule report
# -----------------------------------------------------------------------------
set report [open $::env(SCHEDULE_REPORT) w]
puts $report "Clock arrivals at $corner, functional mode (ps)"
puts $report ""
puts $report "Arrivals are the mean of the early and late arrival from the clock port. The"
puts $report "core_clk row holds the registers outside the scheduled groups, and each"
puts $report "offset is a group's mean against that row's mean."
puts $report ""
puts $report [format "%-10s %7s %8s %8s %8s %8s %6s  %s" Group Sinks Min Mean Max Offset Plan Verdict]
puts $report [string repeat - 76]
foreach row $rows {
    lassign $row group count low mean high offset plan result
    puts $report [format "%-10s %7d %8.1f %8.1f %8.1f %8s %6s  %s" $group $count $low $mean $high $offset $plan $result]
}
puts $report ""
puts $report [format "Largest core_clk insertion delay (late): %.1f ps%s" $insertion \
    [expr {$corner eq "SS" ? ", limit $insertion_limit ps" : ""}]]
puts $report "Registers reached by two clocks: $shared"
puts $report ""
puts $report "Scheduled groups:"
foreach {pattern offset group} $clock_schedule {
    puts $report [format "  %-10s %s" $group $pattern]
}
puts $report ""
close $report
