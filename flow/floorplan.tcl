# =============================================================================
# floorplan.tcl
# Outline, macros, taps and pins
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $::env(OUTLINE)

read_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# -----------------------------------------------------------------------------
# Outline and tracks
# -----------------------------------------------------------------------------
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $::env(TRACKS)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Lanes, banks and stores are found by master, and their slots taken in the
# order of the index in their names, so lane k sits in slot k
proc by_index {insts} {
    set keyed {}
    foreach inst $insts {
        set numbers [regexp -all -inline {\d+} [$inst getName]]
        lappend keyed [list [join [lmap n $numbers { format %06d $n }] .] $inst]
    }
    lmap pair [lsort -index 0 $keyed] { lindex $pair 1 }
}

proc place_in_slots {insts slots} {
    if {[llength $insts] != [llength $slots]} {
        error "[llength $insts] macros for [llength $slots] slots"
    }
    foreach inst $insts slot $slots {
        lassign $slot x y orientation
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
}

if {[info exists lane_slots]} {
    set lane_insts {}
    set bank_insts {}
    set store_insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $lane_master} {
            lappend lane_insts $inst
        } elseif {$master eq $ram_master && [string match $bank_pattern [$inst getName]]} {
            lappend bank_insts $inst
        } elseif {$master eq $ram_master} {
            lappend store_insts $inst
        }
    }
    place_in_slots [by_index $lane_insts]  $lane_slots
    place_in_slots [by_index $bank_insts]  $bank_slots
    place_in_slots [by_index $store_insts] $store_slots
}
check_macros

# -----------------------------------------------------------------------------
# Taps and keep-outs
# -----------------------------------------------------------------------------
set halo [expr {[info exists macro_halo] ? $macro_halo : 0}]

# The memories' pins are on M4 along one edge, so the rows in a band beside
# that edge are cut before the taps go in, and the band's lower layers are
# left to the pins' escape routes. The edge is found from the clock pin.
proc cut_rows_across {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
        lassign [$row getOrigin] origin_x origin_y
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set pitch  [$row getSpacing]
        set sites  [$row getSiteCount]
        set west   [expr {max(0, ($x0 - $origin_x) / $pitch)}]
        set skip   [expr {min($sites, ($x1 - $origin_x + $pitch - 1) / $pitch)}]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $pitch
        }
        if {$skip < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $skip * $pitch}] $origin_y $orient HORIZONTAL \
                [expr {$sites - $skip}] $pitch
        }
    }
}

if {[info exists pin_keepout]} {
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {round(($halo + $pin_keepout) * $dbu)}]
    set bands 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $ram_master} continue
        set box [$inst getBBox]
        set pin [[$inst findITerm clk] getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            cut_rows_across [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
        } else {
            cut_rows_across [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]
        }
        incr bands
    }
    puts "pin-side keep-outs: $bands bands of $pin_keepout um beyond the halo"
}

# Rows within the halo of a macro are cut, so that no cell lands there
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set die_width  [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
set edges      {south bottom north top west left east right}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} { error "no port matches $pattern" }
        foreach port $found { lappend names [get_full_name $port] }
    }
    return $names
}

# Clock pins stand at the centre of the north edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $clock_pins -region "top:[expr {$middle - 2}]-[expr {$middle + 2}]"

# Under a lane, each receive group and its four chain ends
if {[info exists lane_slots]} {
    set lane_width [expr {[[[lindex $lane_insts 0] getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set lane 0
    foreach slot $lane_slots {
        set x [lindex $slot 0]
        set patterns {}
        foreach pattern $lane_pin_group {
            if {[string match {*\{chain\}*} $pattern]} {
                for {set chain [expr {4 * $lane}]} {$chain < 4 * $lane + 4} {incr chain} {
                    lappend patterns [string map [list \{chain\} $chain] $pattern]
                }
            } else {
                lappend patterns [string map [list \{lane\} $lane] $pattern]
            }
        }
        set_io_pin_constraint -pin_names [port_names $patterns] -region "bottom:$x-[expr {$x + $lane_width}]"
        incr lane
    }
}

# The level's own chain ends sit on their edge beside the strip or band of their chain
set span [expr {$scan_split_axis eq "x" ? $die_width : $die_height}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [expr {$scan_first_chain + $chain}]
    set low   [expr {$chain * $span / $scan_chains}]
    set high  [expr {($chain + 1) * $span / $scan_chains}]
    set_io_pin_constraint -pin_names [port_names [list scan_in\[$index\] scan_out\[$index\]]] \
        -region "[dict get $edges $chain_pin_edge]:$low-$high"
}

# A group named edge/slots keeps to the span of those macro slots along its edge
foreach {edge patterns} $pin_groups {
    set span *
    if {[regexp {^(\w+)/(\w+)$} $edge -> edge slots]} {
        set ram_height [expr {[[[ord::get_db] findMaster $ram_master] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        set low  [tcl::mathfunc::min {*}[lmap slot [set $slots] { lindex $slot 1 }]]
        set high [expr {[tcl::mathfunc::max {*}[lmap slot [set $slots] { lindex $slot 1 }]] + $ram_height}]
        set span "$low-$high"
    }
    set_io_pin_constraint -pin_names [port_names $patterns] -region "[dict get $edges $edge]:$span"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 2_floorplan
