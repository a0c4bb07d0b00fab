# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 5_global_place

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Nets at pins and ports
# -----------------------------------------------------------------------------
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# A chain must not end on a synchronizer's first stage, which would then feed
# a scan_out port beside its second stage
proc first_stage {inst} {
    string match $::sync_first_stage [string map {\\ ""} [$inst getName]]
}

# Chains start and end on flops of the clock that times the chain ports in
# functional mode, so that no port path crosses clocks there. A register that
# another clock reaches too is left out.
set other_domains {}
foreach clock [all_clocks] {
    if {[get_name $clock] eq $chain_clock} continue
    foreach cell [all_registers -clock $clock] { dict set other_domains [get_full_name $cell] 1 }
}
set port_domain {}
foreach cell [all_registers -clock $chain_clock] {
    set name [get_full_name $cell]
    if {![dict exists $other_domains $name]} { dict set port_domain $name 1 }
}

proc in_port_domain {inst} {
    dict exists $::port_domain [string map {\\ ""} [$inst getName]]
}

# The flop nearest to a port that may start a chain, or with at_end, end it
proc nearest {flops port at_end} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach flop $flops {
        if {![in_port_domain $flop] || ($at_end && [first_stage $flop])} continue
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no flop can [expr {$at_end ? {end} : {start}}] the chain at $port" }
    return $best
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Each chain takes a strip of equal flop count along the split axis. It runs out
# along the run axis in the strip's lower half and back in its upper half, so
# both ends lie on the edge of the chain ports.
set split [expr {$scan_split_axis eq "x" ? 0 : 1}]
set run   [expr {1 - $split}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
set flops [lsort -integer -index $split $flops]
set count [llength $flops]

set first_stages [llength [lmap entry $flops { if {[first_stage [lindex $entry 2]]} { set entry } else continue }]]
if {!$first_stages} { error "no flop matches the synchronizer pattern $sync_first_stage" }
puts "scan flops: $count, synchronizer first stages: $first_stages"

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set out   [lsort -integer -increasing -index $run [lrange $strip 0 [expr {$half - 1}]]]
    set back  [lsort -integer -decreasing -index $run [lrange $strip $half end]]
    set order [lmap entry [concat $out $back] { lindex $entry 2 }]

    # The fitting flops nearest to the chain ports move to the ends
    set index [expr {$scan_first_chain + $chain}]
    set start [nearest $order "scan_in\[$index\]" 0]
    set order [concat [list $start] [lsearch -all -inline -not -exact $order $start]]
    set end   [nearest [lrange $order 1 end] "scan_out\[$index\]" 1]
    set order [concat [lsearch -all -inline -not -exact $order $end] [list $end]]
    lappend chains $order
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [expr {$scan_first_chain + $chain}]
    set order [lindex $chains $chain]

    set previous [port_net "scan_in\[$index\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [pin_net $flop QN]
    }

    # The port was tied low in the netlist: its buffer, or the port itself, now
    # takes the last flop
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set out_net  [$out_term getNet]
    set driver   "NULL"
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $out_term disconnect
        $out_term connect $previous
    }
    puts "chain $index: [llength $order] flops, ends at [[lindex $order end] getName]"
}

# Ties left without loads go
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} { set used 1 }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} { $iterm disconnect; odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
}

# -----------------------------------------------------------------------------
# Shift enable tree
# -----------------------------------------------------------------------------
# The loads of scan_en are split in halves by location until each group fits
# one buffer, level by level, so the tree is as shallow as the fanout allows.
proc bisect {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}

# Buffers and inverter pairs that placement put on scan_en go first. Their
# loads return to the net, and a load behind an odd number of inverters to one
# inverter of its own.
set enable_net [[$block findBTerm scan_en] getNet]
set pending    [list [list $enable_net 0]]
set sinks      {}
set inverted   {}
set removed    {}
set dropped    {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master -> kind]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending [list $output [expr {$kind eq "INV" ? !$parity : $parity}]] }
            lappend removed $inst
        } elseif {$parity} {
            lappend inverted $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$net ne $enable_net} { lappend dropped $net }
}
foreach inst $removed { odb::dbInst_destroy $inst }
foreach net $dropped {
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
}
if {[llength $inverted]} {
    set net [odb::dbNet_create $block scan_en_inverted]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_L] scan_en_inverter]
    [$inverter findITerm A] connect $enable_net
    [$inverter findITerm Y] connect $net
    lassign [[[lindex $inverted 0] getInst] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    foreach iterm $inverted { $iterm disconnect; $iterm connect $net }
}

set tree_buffer [[ord::get_db] findMaster $enable_buffer]
set loads {}
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set level 0
while {[llength $loads] > $enable_fanout} {
    set next {}
    set index 0
    foreach group [bisect $loads $enable_fanout] {
        set name "scan_en_tree_${level}_$index"
        set net  [odb::dbNet_create $block $name]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $tree_buffer "${name}_buffer"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    puts "scan_en tree level $level: $index buffers"
    set loads $next
    incr level
}
foreach load $loads {
    [lindex $load 2] connect $enable_net
}
global_connect

check_endpoints
save_stage 6_scan_stitch
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file join $results 6_scan_stitch.v]
