# =============================================================================
# eco_clock.tcl - the top's own changes, ahead of the ECO's repair
# =============================================================================

# Sourced by the ECO's repair session (flow/scripts/eco.tcl, ECO_CLOCK_TCL)
# with the routed parasitics loaded, before its repairs. The tree stage has
# already moved the gates, leaves and register file ports that ended its
# worst paths (flow/mju/useful_skew.tcl); here the same steps aim the
# routed worst setup path at zero. The new buffers' nets have no wires yet,
# so the timer sees them without wire delay until the ECO reroutes them;
# the repair that follows mends the hold paths that the moves shorten.
source $::env(MJU_ROOT)/flow/mju/useful_skew.tcl
set ::useful_skew_keep_hold 1
useful_skew_run 0.0 16 {}

# -----------------------------------------------------------------------------
# Port registers before the mean
# -----------------------------------------------------------------------------

# The tree stage's moves take whole gated branches later, and the register
# mean with them, while the port registers outside those branches stay. On
# K35 the tree stage delayed three gates by 56 to 84 ps, and sign-off (S29)
# read u_output.pair_last, pair_hit and pair_valid 49.5 ps before the mean
# at SS, against 44.45 ps. Port registers more than 40 ps before the mean
# at any corner get delay buffers of their own between their leaf and their
# clock pins, where their outputs keep the setup margin after the move.
# Their inputs' hold is left to the repair, since these are a few registers
# (pair_last had 26.7 ps at FF on K35's routed top, and one buffer takes
# about 25 ps there). The bound lies 4.45 ps inside sign-off's, and not at
# the flow's 30 ps after the mean: moved at 31.8 ps, merged_valid came out
# of K36's reroute with -1.3 ps of hold on its scan input, which its
# neighbour in the chain drives with no cell between.
#   setting                      value
set port_skew_early_ps           40.0
set port_skew_margin_ps          $::useful_skew_margin_ps
set port_skew_buffers           0

lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set early_groups [dict create]
dict for {pin corners} $clock_pins {
    set name [get_full_name [$pin instance]]
    if {![dict exists $::useful_skew_ports $name]} {
        continue
    }
    set offset 1e9
    dict for {corner time} $corners {
        set offset [expr {min($offset, ($time - [dict get $clock_means $corner]) * 1e12)}]
    }
    if {$offset >= -$port_skew_early_ps} {
        continue
    }
    set register [sta::sta_to_db_inst [$pin instance]]
    set leaf_net [[$register findITerm CLK] getNet]
    dict lappend early_groups [$leaf_net getName] [list $register $offset]
}

set port_skew_moved 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {leaf_name members} $early_groups {
    set registers [lmap member $members {lindex $member 0}]
    set offset [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set count [expr {max(1, int(ceil((-$offset - $port_skew_early_ps) / $::useful_skew_buffer_ps)))}]
    set delay [expr {$count * $::useful_skew_buffer_ps}]
    set hold 1e9
    set outputs 1e9
    foreach register $registers {
        set hold    [expr {min($hold, [useful_skew_slack $register 1 slack_min])}]
        set outputs [expr {min($outputs, [useful_skew_slack $register 0])}]
    }
    if {$outputs - $delay < $port_skew_margin_ps} {
        utl::info FLW 980 [format "port skew: %d registers on %s stay %.1f ps before the mean, their outputs have %.1f ps for %.0f ps" \
            [llength $registers] $leaf_name $offset $outputs $delay]
        continue
    }

    # One buffer at a time at the registers' centre, by the resizer, which
    # keeps the timer's parasitics in step; legalization follows. The
    # resizer adds a number to the net name that it is given, so the new
    # net is read from the registers' clock pins.
    set sx 0.0
    set sy 0.0
    foreach register $registers {
        lassign [$register getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set location [list [expr {$sx / [llength $registers] / $dbu}] [expr {$sy / [llength $registers] / $dbu}]]
    lappend ::useful_skew_nets [[ord::get_db_block] findNet $leaf_name]
    for {set index 0} {$index < $count} {incr index} {
        set pins [lmap register $registers {get_pins [useful_skew_name $register]/CLK}]
        incr port_skew_buffers
        insert_buffer -buffer_cell $::useful_skew_buffer -load_pins $pins -location $location \
            -buffer_name eco_port_skew_$port_skew_buffers -net_name eco_port_skew_${port_skew_buffers}_net
        lappend ::useful_skew_nets [[[lindex $registers 0] findITerm CLK] getNet]
    }
    incr port_skew_moved
    utl::info FLW 981 [format "port skew: %d %s for %d registers on %s, %.1f ps before the mean, about %.0f ps later (hold %.1f ps at their inputs)" \
        $count $::useful_skew_buffer [llength $registers] $leaf_name $offset $delay $hold]
}
utl::info FLW 982 "port skew: $port_skew_moved of [dict size $early_groups] leaves with early port registers moved"
lappend ::eco_extra_nets {*}$::useful_skew_nets

# -----------------------------------------------------------------------------
# The ingest's clock pins against the slices
# -----------------------------------------------------------------------------

# The tree stage sets the ingest's line in stages of 30 ps on the placement
# estimate (flow/mju/clock_balance.tcl), so up to half a stage and the
# change to routed wires remain. On K35 the ingest's ring_clk registers
# came out 31 ps before the slices' at SS and 9.5 ps at FF in flat timing
# (F8), and its ring_in port register byte_data[5] 31.9 ps before the mean
# of the unit. Here the offset of the ingest's registers (pin arrival plus
# the view's insertion delay) from the slices' is read on the routed wires,
# and where it exceeds the line's limit on the mean of the two corners the
# ingest's pin gets delay buffers of its own. Moving the pin later takes
# hold slack only from the paths into the ingest, whose budgets on ring_clk
# had 112 ps or more to spare in F8.
#   setting                      value
set line_limit_ps                15.0
set line_buffers                 0

source $::env(MJU_ROOT)/flow/mju/clock_balance.tcl
foreach clock {clk ring_clk} {
    set arrivals [partition_arrivals $clock]
    set offset [corner_offset [partition_mean $arrivals u_ingest] [partition_mean $arrivals u_slice*]]
    set count [expr {$offset < -$line_limit_ps ? max(1, int(round(-$offset / $::useful_skew_buffer_ps))) : 0}]
    utl::info FLW 985 [format "line: the ingest's %s registers %+.1f ps from the slices', %d %s ahead of its pin" \
        $clock $offset $count $::useful_skew_buffer]
    if {$count == 0} {
        continue
    }
    set pin [get_pins u_ingest/$clock]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend ::eco_extra_nets [[sta::sta_to_db_pin $pin] getNet]
    for {set index 0} {$index < $count} {incr index} {
        incr line_buffers
        insert_buffer -buffer_cell $::useful_skew_buffer -load_pins $pin -location $location \
            -buffer_name eco_line_$line_buffers -net_name eco_line_${line_buffers}_net
        lappend ::eco_extra_nets [[sta::sta_to_db_pin $pin] getNet]
    }
    set arrivals [partition_arrivals $clock]
    utl::info FLW 986 [format "line: the ingest's %s registers now %+.1f ps from the slices'" $clock \
        [corner_offset [partition_mean $arrivals u_ingest] [partition_mean $arrivals u_slice*]]]
}

# -----------------------------------------------------------------------------
# Repeaters over the slew limit
# -----------------------------------------------------------------------------

# The placement stage's repeaters along the channels between the partition
# columns drive 113 um of wire each. On K35's routed top four of them
# (BUFx3, place7101 to place7111) left their loads at 327 to 377 ps. On
# one of them, repair_design added a BUFx2 beside the driver, which its
# estimate of the new net without wires passed and the extraction did not
# (S29: 338.4 to 378.8 ps against 320 on the four). Each buffer whose load
# stands over the flow's slew limit in the routed extraction gets the
# repeater footprint, which took those four loads to 222 to 269 ps on the
# same wires. Stronger buffers are left to repair_design.
#   setting                      value
set slew_repeater                BUFx12f_ASAP7_75t_L
set slew_limit_ps                $::env(FLOW_SLEW_LIMIT)

set slow_drivers [dict create]
foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    if {$worst <= $slew_limit_ps} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx([0-9]+)f?_} $master -> size] && $size < 12
        && [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
        dict set slow_drivers [$inst getName] [list $inst $master $worst]
    }
}
dict for {name entry} $slow_drivers {
    lassign $entry inst master worst
    $inst swapMaster [[ord::get_db] findMaster $slew_repeater]
    utl::info FLW 983 [format "slew: %s from %s to %s, its worst load at %.1f ps" $name $master $slew_repeater $worst]
}
utl::info FLW 984 "slew: [dict size $slow_drivers] buffers with loads over $slew_limit_ps ps resized"

# The edits above leave the timer's worst slack stale (-1,626.5 ps against
# -0.3 ps on its paths, in a trial on K35's routed top), so the search is
# brought up to date in full before the repair reads it.
sta::find_timing_cmd 1
