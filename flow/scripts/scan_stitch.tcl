# =============================================================================
# scan_stitch.tcl - four scan chains stitched by location
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Clock port behind a flop, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Net on an output pin, made when the pin is open
proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Scan flops by clock domain
# -----------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    switch $root {
        clk      { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { utl::error FLW 931 "[$inst getName] is clocked from '$root', not clk or ring_clk" }
    }
}

# -----------------------------------------------------------------------------
# Location order
# -----------------------------------------------------------------------------

# A snake over bands 5.4 um tall keeps consecutive flops close.
set band [ord::microns_to_dbu 5.4]
proc snake_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 3}]
}

# Each synchronizer's second stage follows its first, so that the first stage
# feeds nothing but the next flop in shift as in function.
proc pair_synchronizers {flops} {
    set names {}
    foreach inst $flops {
        dict set names [$inst getName] $inst
    }
    set seconds {}
    foreach inst $flops {
        set name [$inst getName]
        if {[string match *stage_first* $name]} {
            set second [string map {stage_first stage_second} $name]
            if {[dict exists $names $second]} {
                dict set seconds $second $name
            }
        }
    }
    set ordered {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $seconds $name]} {
            continue
        }
        lappend ordered $inst
        set second [string map {stage_first stage_second} $name]
        if {$second ne $name && [dict exists $seconds $second]} {
            lappend ordered [dict get $names $second]
        }
    }
    return $ordered
}

# Clock gate that drives a flop, or "" for a flop on the free clock
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
            return [[$candidate getInst] getName]
        }
    }
    return ""
}

# Each clock gate's flops stay together in the chain. A link between two
# gated branches has little common clock path, so 5% OCV on both branches
# cost it about 15 ps of hold, and nearly every link of a plain location
# order needed a hold buffer. The groups follow each other in a snake over
# their centres, and inside a group the flops follow the fine snake.
proc grouped_order {flops band group_band} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [gate_of $inst] $inst
    }
    set keyed {}
    dict for {gate members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [center $inst] cx cy
            incr x $cx
            incr y $cy
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set row [expr {$y / $group_band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $gate]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    foreach item $keyed {
        lappend ordered {*}[snake_order [dict get $groups [lindex $item 2]] $band]
    }
    return $ordered
}

set group_band [ord::microns_to_dbu 30]
set core_flops [pair_synchronizers [grouped_order $core_flops $band $group_band]]
set ring_flops [pair_synchronizers [snake_order $ring_flops $band]]

# -----------------------------------------------------------------------------
# Balanced split
# -----------------------------------------------------------------------------

# Chain 3 takes the ring-domain flops at its tail, so it gets fewer core flops.
# No chain ends between the two stages of a synchronizer.
set total  [expr {[llength $core_flops] + [llength $ring_flops]}]
set length [expr {($total + 3) / 4}]
set chains {}
set first 0
for {set k 0} {$k < 3} {incr k} {
    set last [expr {$first + $length - 1}]
    if {[string match *stage_first* [[lindex $core_flops $last] getName]]} {
        incr last
    }
    lappend chains [lrange $core_flops $first $last]
    set first [expr {$last + 1}]
}
lappend chains [lrange $core_flops $first end]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Port buffer on a scan input: the chain starts on its output net.
proc chain_input {block k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_in_buffer_$k"]
    [$buffer findITerm A] connect $net
    set chain_net [odb::dbNet_create $block "scan_in_chain_$k"]
    [$buffer findITerm Y] connect $chain_net
    place_near $buffer {*}[pin_center $bterm]
    return $chain_net
}

# Port buffer on a scan output, fed by the chain's last flop. The tie cell
# that held the port low in the netlist is removed.
proc chain_output {block k tail_net} {
    set bterm [$block findBTerm "scan_out\[$k\]"]
    set port_net [$bterm getNet]
    set driver ""
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer $driver
        set tie_net [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
    } else {
        set tie_net $port_net
        $bterm disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$k"]
        set port_net [odb::dbNet_create $block "scan_out_port_$k"]
        $bterm connect $port_net
        [$buffer findITerm Y] connect $port_net
        place_near $buffer {*}[pin_center $bterm]
    }
    [$buffer findITerm A] connect $tail_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && ![llength [$tie_net getBTerms]]} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
}

# Flops joined SI to QN, in chain order
proc stitch {block net flops k} {
    set i 0
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $block [$flop findITerm QN] "scan_link_${k}_[incr i]"]
    }
    return $net
}

set lengths {}
for {set k 0} {$k < 4} {incr k} {
    set chain [lindex $chains $k]
    set net [stitch $block [chain_input $block $k] $chain $k]

    # Lockup latch ahead of the ring-domain tail of chain 3. It is open while
    # clk is low, so the ring flops take the data half a period later.
    if {$k == 3 && [llength $ring_flops]} {
        set last [lindex $chain end]
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_3]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set net [odb::dbNet_create $block scan_lockup_3_q]
        [$latch findITerm Q] connect $net
        place_near $latch {*}[center $last]
        set net [stitch $block $net $ring_flops ring]
        lappend chain {*}$ring_flops
    }

    chain_output $block $k $net
    lappend lengths [llength $chain]
}

# Supplies of the port buffers and of the cells that placement added
global_connect

utl::info FLW 932 "stitched chains of [join $lengths {, }] flops ([llength $ring_flops] ring-domain flops at the tail of chain 3)"
