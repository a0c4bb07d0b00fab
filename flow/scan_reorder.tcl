# =============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock tree leaf
# =============================================================================

# Neighbours in a chain that hang on different leaves of the tree see their
# skew on the shift path, and each such hop needs hold buffers. Within every
# chain the flops are therefore grouped by the leaf net on their clock pin. The
# groups keep the order in which the chain first met them, and the first and
# last flop stay where the stitch put them, next to the chain ports.

proc chain_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return $bterm }
            }
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { return "NULL" }
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

proc chain_orders {} {
    set block [ord::get_db_block]

    # Each scan flop is reached from the flop or port that drives its SI
    set next [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set driver [chain_driver [$inst findITerm SI]]
        if {$driver eq "NULL"} { error "scan input of [$inst getName] has no driver" }
        set key [expr {[string match *dbBTerm* $driver] ? "port:[$driver getName]" : [[$driver getInst] getName]}]
        dict set next $key $inst
    }

    set orders {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set index [expr {$::scan_first_chain + $chain}]
        set key "port:scan_in\[$index\]"
        set order {}
        while {[dict exists $next $key]} {
            set inst [dict get $next $key]
            lappend order $inst
            set key [$inst getName]
        }
        lappend orders $order
    }
    return $orders
}

proc leaf_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Drivers left without loads after a rewire, and their buffers, go
proc remove_dead_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$loads || $driver eq "NULL"} return
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        $driver disconnect
        odb::dbNet_destroy $net
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        set net $input
    }
}

proc reorder_chains {} {
    set block [ord::get_db_block]
    set chain 0
    foreach order [chain_orders] {
        set index [expr {$::scan_first_chain + $chain}]
        set first [lindex $order 0]
        set last  [lindex $order end]

        set groups [dict create]
        foreach inst [lrange $order 1 end-1] {
            dict lappend groups [leaf_net $inst] $inst
        }
        set reordered [list $first]
        dict for {leaf members} $groups { lappend reordered {*}$members }
        lappend reordered $last

        # Rewire every scan input after the first to the flop now before it
        set previous [pin_net $first QN]
        set old_nets {}
        foreach inst [lrange $reordered 1 end] {
            set si [$inst findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
            $si connect $previous
            set previous [pin_net $inst QN]
        }
        foreach net [lsort -unique $old_nets] { remove_dead_buffers $net }

        set hops 0
        set leaf ""
        foreach inst $reordered {
            if {[leaf_net $inst] ne $leaf} { incr hops }
            set leaf [leaf_net $inst]
        }
        puts "chain $index: [llength $reordered] flops on [dict size $groups] leaves, $hops leaf changes"
        incr chain
    }
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}
