# =============================================================================
# useful_skew.tcl - clock moves on the worst setup paths
# =============================================================================

# Sourced by the top's tree stage (flow/mju/cts_post.tcl), which aims the
# worst setup path at a margin that covers the loss from the tree stage's
# estimate to the routed extraction, by the top's ECO (flow/mju/eco_clock.tcl),
# which aims it at zero on the routed parasitics, and by the slice's ECO
# (flow/mju_slice/eco_clock.tcl). useful_skew_run takes one step
# at a time on the worst setup path while it misses its target:
# * gate: the clock gate ahead of the path's end register (or the gate
#   whose enable ends the path) gets delay buffers ahead of its clock pin,
#   so that the gate's own enable check and its whole branch move later;
# * capture: otherwise the leaf that clocks the path's end register gets
#   delay buffers between it and its registers;
# * macro: a register file that ends the path gets delay buffers ahead of
#   the clock pin of that port.
# Each step is taken only where every path launched from the moved clock
# pins keeps the target (at least 10 ps) after the move. Each step goes to
# the worst of the 20 worst endpoints that a step helps, and the loop stops
# when none of them is helped. Every register keeps its
# clock net through buffers, so the logic is unchanged. The changed nets
# are listed in ::useful_skew_nets for a routed caller. Hold paths that the
# moves shorten are left to the repair that follows each caller.
#
# No step clocks a launching register earlier. K27c's ECO hung such
# registers straight on the level above their leaf, and S17 found 182 ps
# of clock slew at TT on them. With a buffer of its own beside the
# register, fed from its leaf's input, _21198_ gained 9.1 ps on K27b's tree
# stage where the arrivals ahead of the move gave 31.2 ps: the wire from
# the level above to the register stays, and only the leaf's load goes.
#   setting                       value
set ::useful_skew_buffer          BUFx4_ASAP7_75t_L
# Delay of one such buffer at SS driving a leaf, as the estimate for sizing
# a step; the next timing update reads the true one
set ::useful_skew_buffer_ps       28.0
set ::useful_skew_buffers_max     3
# Least slack that a move leaves on the paths launched from the moved
# clock pins, for a target below it (ps)
set ::useful_skew_margin_ps       10.0
# Registers on paths from or to the top's ports are held near the clock's
# register mean, which sign-off's port skew check bounds at 44.45 ps (5% of
# the period): a move may take none of them more than this far after the
# mean at any corner. K28's tree stage delayed u_output.u_presented_gate by
# 56 ps, and S20's first checks read its output registers 62.2 ps after the
# mean at SS.
set ::useful_skew_port_limit_ps   30.0
set ::useful_skew_ports           {}
# Worst endpoints tried for a step each time, before the loop gives up
set ::useful_skew_candidates      20
# A move may take hold slack from the moved registers' inputs only where
# this is on (the ECO, whose hold repair is limited to 5% new buffers): K29's
# ECO delayed the merged gate by two more buffers, and its hold repair
# stopped at that limit with 1,394 buffers. The tree stage repairs hold
# after its moves.
set ::useful_skew_keep_hold       0
set ::useful_skew_nets            {}
set ::useful_skew_count           0

# A pin by its full name, brackets taken literally
proc useful_skew_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "" && $pin ne "NULL"} {
        return $pin
    }
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc useful_skew_arrival {pin} {
    return [get_property [useful_skew_pin $pin] arrival_max_rise]
}

# The timer's name of an instance
proc useful_skew_name {inst} {
    return [string map {"\\" ""} [$inst getName]]
}

# The clocked instance (register or gate) behind a timer pin name, or NULL
proc useful_skew_clocked {pin} {
    set block [ord::get_db_block]
    set cut [string last "/" $pin]
    if {$cut <= 0} {
        return NULL
    }
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"
        || [[$inst findITerm CLK] getNet] eq "NULL"} {
        return NULL
    }
    return $inst
}

proc useful_skew_is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# The buffer that drives a net, or an empty string
proc useful_skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return ""
}

# Worst setup (or hold) slack over an instance's pins of one direction,
# clock pin aside
proc useful_skew_slack {inst input {property slack_max}} {
    set worst 1e9
    set name [useful_skew_name $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"
            || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            set pin [useful_skew_pin $name/[[$iterm getMTerm] getName]]
            if {$pin eq ""} {
                error "useful skew: the timer has no pin $name/[[$iterm getMTerm] getName]"
            }
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Clock gate ahead of a register's clock pin through buffers, or ""
proc useful_skew_gate_of {inst} {
    if {[useful_skew_is_gate $inst]} {
        return $inst
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[useful_skew_is_gate $driver]} {
            return $driver
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Clocked instances behind a clock net, through buffers
proc useful_skew_branch {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            if {$current eq "NULL"} {
                continue
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match BUF* [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm Y] getNet]
                } elseif {[$load findITerm CLK] ne "NULL"} {
                    lappend found $load
                }
            }
        }
        set front $next
    }
    return $found
}

# Timer names of the registers that launch to or capture from the top's
# ports in this session's mode, from the timing paths themselves, so that
# constant and disabled paths (scan_en in function mode) count for nothing
proc useful_skew_port_registers {} {
    set found {}
    foreach {from to} [list [all_inputs -no_clocks] {} {} [all_outputs]] {
        set arguments [list -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        if {$from ne ""} {
            lappend arguments -from $from
        } else {
            lappend arguments -to $to
        }
        foreach path [find_timing_paths {*}$arguments] {
            foreach point {startpoint endpoint} {
                set pin [get_property $path $point]
                if {[$pin is_top_level_port]} {
                    continue
                }
                dict set found [get_full_name [$pin instance]] 1
            }
        }
    }
    return $found
}

# The latest arrival of the given registers after the clock's register mean,
# over the corners (ps); -1e9 for none of them on the list of port registers
proc useful_skew_port_offset {registers} {
    set names {}
    foreach register $registers {
        set name [useful_skew_name $register]
        if {[dict exists $::useful_skew_ports $name]} {
            dict set names $name 1
        }
    }
    if {![dict size $names]} {
        return -1e9
    }
    lassign [::clock_arrival::measure clk] clock pins means
    set worst -1e9
    dict for {pin corners} $pins {
        if {![dict exists $names [get_full_name [$pin instance]]]} {
            continue
        }
        dict for {corner time} $corners {
            set worst [expr {max($worst, ($time - [dict get $means $corner]) * 1e12)}]
        }
    }
    return $worst
}

# Delay buffers that a move may take before the moved registers' inputs
# lose their hold slack, where that is kept
proc useful_skew_hold_room {registers count what} {
    if {!$::useful_skew_keep_hold} {
        return $count
    }
    set hold 1e9
    foreach register $registers {
        set hold [expr {min($hold, [useful_skew_slack $register 1 slack_min])}]
    }
    set room [expr {int(floor(($hold - $::useful_skew_margin_ps) / $::useful_skew_buffer_ps))}]
    if {$room < $count} {
        utl::info FLW 990 [format "useful skew: %s has %.1f ps of hold slack at its registers' inputs, room for %d of %d buffers" \
            $what $hold [expr {max(0, $room)}] $count]
        return [expr {max(0, $room)}]
    }
    return $count
}

# Delay buffers that a move may take before its port registers pass the
# limit
proc useful_skew_port_room {registers count what} {
    set offset [useful_skew_port_offset $registers]
    set room [expr {int(floor(($::useful_skew_port_limit_ps - $offset) / $::useful_skew_buffer_ps))}]
    if {$room < $count} {
        utl::info FLW 990 [format "useful skew: %s holds port registers %.1f ps after the mean, room for %d of %d buffers" \
            $what $offset [expr {max(0, $room)}] $count]
        return [expr {max(0, $room)}]
    }
    return $count
}

# A chain of count delay buffers from a net, placed at a point; returns the
# chain's output net
proc useful_skew_chain {from count x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::useful_skew_buffer]
    set driven $from
    for {set index 0} {$index < $count} {incr index} {
        # Names stay unique over sessions: the ECO's rounds follow the tree
        # stage's moves in the same database
        while {[$block findInst useful_skew_[incr ::useful_skew_count]] ne "NULL"
               || [$block findNet useful_skew_net_$::useful_skew_count] ne "NULL"} {
        }
        set id     $::useful_skew_count
        set buffer [odb::dbInst_create $block $master useful_skew_$id]
        set net    [odb::dbNet_create $block useful_skew_net_$id]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $net
        lappend ::useful_skew_nets $net
        set driven $net
    }
    return $driven
}

# Gate step
proc useful_skew_gate {inst worst_slack target} {
    set gate [useful_skew_gate_of $inst]
    if {$gate eq ""} {
        return 0
    }
    # A step of at most the buffer limit; the loop takes another if needed
    set count [expr {min($::useful_skew_buffers_max,
                         max(1, int(ceil(($target - $worst_slack) / $::useful_skew_buffer_ps))))}]
    set branch [useful_skew_branch [[$gate findITerm GCLK] getNet]]
    set count [useful_skew_port_room $branch $count "gate [useful_skew_name $gate]"]
    set count [useful_skew_hold_room [concat $branch [list $gate]] $count "gate [useful_skew_name $gate]"]
    if {$count == 0} {
        return 0
    }
    set delay [expr {$count * $::useful_skew_buffer_ps}]
    set outputs 1e9
    foreach register $branch {
        set outputs [expr {min($outputs, [useful_skew_slack $register 0])}]
    }
    if {$outputs - $delay < max($target, $::useful_skew_margin_ps)} {
        utl::info FLW 990 [format "useful skew: gate %s stays, its registers' outputs have %.1f ps for %.1f ps" \
            [useful_skew_name $gate] $outputs $delay]
        return 0
    }
    set clock_iterm [$gate findITerm CLK]
    set clock_net [$clock_iterm getNet]
    lassign [$gate getLocation] x y
    set delayed [useful_skew_chain $clock_net $count $x $y]
    $clock_iterm disconnect
    $clock_iterm connect $delayed
    lappend ::useful_skew_nets $clock_net
    utl::info FLW 993 [format "useful skew: %d %s ahead of gate %s, about %.0f ps later (worst path %.1f ps, outputs %.1f ps)" \
        $count $::useful_skew_buffer [useful_skew_name $gate] $delay $worst_slack $outputs]
    return 1
}

# Capture step
proc useful_skew_capture {inst worst_slack target} {
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf [useful_skew_driver $leaf_net]
    if {$leaf eq ""} {
        return 0
    }
    # A step of at most the buffer limit; the loop takes another if needed
    set count [expr {min($::useful_skew_buffers_max,
                         max(1, int(ceil(($target - $worst_slack) / $::useful_skew_buffer_ps))))}]
    set delay [expr {$count * $::useful_skew_buffer_ps}]
    set outputs 1e9
    set loads {}
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[$load findITerm CLK] eq "NULL" || [useful_skew_is_gate $load]} {
            utl::info FLW 990 "useful skew: leaf [useful_skew_name $leaf] also clocks [useful_skew_name $load]"
            return 0
        }
        set outputs [expr {min($outputs, [useful_skew_slack $load 0])}]
        lappend loads $iterm
    }
    set registers [lmap iterm $loads {$iterm getInst}]
    set count [useful_skew_port_room $registers $count "leaf [useful_skew_name $leaf]"]
    set count [useful_skew_hold_room $registers $count "leaf [useful_skew_name $leaf]"]
    if {$count == 0} {
        return 0
    }
    set delay [expr {$count * $::useful_skew_buffer_ps}]
    if {$outputs - $delay < max($target, $::useful_skew_margin_ps)} {
        utl::info FLW 990 [format "useful skew: leaf %s stays, its registers' outputs have %.1f ps for %.1f ps" \
            [useful_skew_name $leaf] $outputs $delay]
        return 0
    }
    lassign [$leaf getLocation] x y
    set delayed [useful_skew_chain $leaf_net $count $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    lappend ::useful_skew_nets $leaf_net
    utl::info FLW 994 [format "useful skew: %d %s after leaf %s, about %.0f ps later for %d registers (worst path %.1f ps, outputs %.1f ps)" \
        $count $::useful_skew_buffer [useful_skew_name $leaf] $delay [llength $loads] $worst_slack $outputs]
    return 1
}

# Macro step: delay buffers ahead of the clock pin of the macro that ends
# the path
proc useful_skew_macro {pin_name worst_slack target} {
    set cut [string last "/" $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        return 0
    }
    # The register files' read port (raddr_in, ren_in) is clocked by rclk
    # and their write port by wclk
    set clock_iterm ""
    set pin [string range $pin_name [expr {$cut + 1}] end]
    foreach {pattern clock} {r* rclk w* wclk} {
        if {[string match $pattern $pin]} {
            set clock_iterm [$inst findITerm $clock]
            break
        }
    }
    if {$clock_iterm eq "" || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        utl::info FLW 990 "useful skew: no clock pin found for $pin_name"
        return 0
    }
    set count [expr {min($::useful_skew_buffers_max,
                         max(1, int(ceil(($target - $worst_slack) / $::useful_skew_buffer_ps))))}]
    set count [useful_skew_hold_room [list $inst] $count [$clock_iterm getName]]
    if {$count == 0} {
        return 0
    }
    set delay [expr {$count * $::useful_skew_buffer_ps}]
    set outputs [useful_skew_slack $inst 0]
    if {$outputs - $delay < max($target, $::useful_skew_margin_ps)} {
        utl::info FLW 990 [format "useful skew: %s stays, the macro's outputs have %.1f ps for %.1f ps" \
            [$clock_iterm getName] $outputs $delay]
        return 0
    }
    set clock_net [$clock_iterm getNet]
    set driver [useful_skew_driver $clock_net]
    if {$driver eq ""} {
        return 0
    }
    lassign [$driver getLocation] x y
    set delayed [useful_skew_chain $clock_net $count $x $y]
    $clock_iterm disconnect
    $clock_iterm connect $delayed
    lappend ::useful_skew_nets $clock_net
    utl::info FLW 995 [format "useful skew: %d %s ahead of %s, about %.0f ps later (worst path %.1f ps, outputs %.1f ps)" \
        $count $::useful_skew_buffer [$clock_iterm getName] $delay $worst_slack $outputs]
    return 1
}

# Steps on the worst setup path until it meets target (ps) or no step helps.
# update is the command that brings the parasitics up to date after a step.
proc useful_skew_run {target steps_max update} {
    set ::useful_skew_ports [useful_skew_port_registers]
    utl::info FLW 996 "useful skew: [dict size $::useful_skew_ports] port registers held near the mean"
    set steps 0
    while {$steps < $steps_max} {
        # The worst endpoints in turn, until one of them takes a step; the
        # paths are read again after each step, since a path object lasts
        # only until the netlist changes
        set moved 0
        set paths [find_timing_paths -path_delay max -sort_by_slack \
                       -group_path_count $::useful_skew_candidates -endpoint_path_count 1]
        set cases {}
        foreach path $paths {
            if {[get_property $path slack] >= $target} {
                break
            }
            lappend cases [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        foreach case $cases {
            lassign $case worst_slack end_name
            set end [useful_skew_clocked $end_name]
            if {$end ne "NULL" && [useful_skew_gate $end $worst_slack $target]} {
            } elseif {$end ne "NULL" && ![useful_skew_is_gate $end]
                      && [useful_skew_capture $end $worst_slack $target]} {
            } elseif {$end eq "NULL" && [useful_skew_macro $end_name $worst_slack $target]} {
            } else {
                continue
            }
            set moved 1
            break
        }
        if {!$moved} {
            break
        }
        incr steps
        eval $update
    }
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack \
                           -group_path_count 1 -endpoint_path_count 1] 0]
    utl::info FLW 992 [format "useful skew: %d steps towards %.1f ps, worst setup path now %.1f ps" \
        $steps $target [get_property $worst slack]]
    return $steps
}
