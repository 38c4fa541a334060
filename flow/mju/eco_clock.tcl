# =============================================================================
# eco_clock.tcl - useful skew on the routed top, ahead of the ECO's repair
# =============================================================================

# Sourced by the ECO's repair session (flow/scripts/eco.tcl, ECO_CLOCK_TCL)
# with the routed parasitics loaded, before its repairs. Sign-off of K27b
# (S16) missed setup at SS on 199 endpoints, all launched by two registers,
# a FIFO read pointer and the merge's selection state, each with fanouts of
# about 70 loads. Both sat on clk_free leaves 750 ps from the clock port,
# about 120 ps later than the output stage's gated registers that they
# feed, since the routed wires of clk_free's upper levels came out longer
# than the tree stage estimated.
#
# While the worst setup path misses, this stage takes one of two steps:
# * launch: the register that starts the path is clocked from its leaf
#   buffer's input instead of its output, which clocks it earlier by the
#   leaf's delay, provided that every path into it keeps the margin;
# * capture: otherwise the leaf that clocks the path's end register gets
#   delay buffers between it and its registers, provided that every path
#   out of those registers keeps the margin after the delay.
# It stops at the first worst path that neither step helps. The changed
# nets lose their wires, and the repair that follows mends the hold paths
# that the moves shorten. Every register keeps the same clock net through
# buffers, so the logic is unchanged.
#   setting              value
set skew_margin_ps       10.0
set skew_steps_max       16
set skew_buffer          BUFx4_ASAP7_75t_L
# Delay of one such buffer at SS, driving a leaf's registers, as the
# estimate for sizing the step; the repair reads the true one
set skew_buffer_ps       28.0
set skew_buffers_max     3

set block [ord::get_db_block]

# A pin by its full name, brackets taken literally
proc eco_clock_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc eco_clock_arrival {pin} {
    return [get_property [eco_clock_pin $pin] arrival_max_rise]
}

# The register instance behind a timer pin name, or NULL
proc eco_clock_register {pin} {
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

# The timer's name of an instance
proc eco_clock_name {inst} {
    return [string map {"\\" ""} [$inst getName]]
}

# The buffer that drives a net, or an empty string
proc eco_clock_driver {net} {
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

# Worst setup slack over a register's pins of one direction, clock pin aside
proc eco_clock_slack {inst input} {
    set worst 1e9
    set name [eco_clock_name $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            set slack [get_property [eco_clock_pin $name/[[$iterm getMTerm] getName]] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Launch step: the start register clocked from its leaf's input
proc eco_clock_launch {inst worst_slack} {
    global skew_margin_ps
    set clock_iterm [$inst findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    set leaf [eco_clock_driver $leaf_net]
    if {$leaf eq ""} {
        return 0
    }
    set name [eco_clock_name $inst]
    set source_net [[$leaf findITerm A] getNet]
    set gain [expr {[eco_clock_arrival $name/CLK] - [eco_clock_arrival [eco_clock_name $leaf]/A]}]
    set inputs [eco_clock_slack $inst 1]
    if {$inputs - $gain < $skew_margin_ps} {
        utl::info FLW 990 [format "useful skew: %s keeps its leaf, its inputs have %.1f ps for %.1f ps" \
            $name $inputs $gain]
        return 0
    }
    $clock_iterm disconnect
    $clock_iterm connect $source_net
    lappend ::eco_extra_nets $leaf_net $source_net
    utl::info FLW 991 [format "useful skew: %s clocked from %s, %.1f ps earlier (worst path %.1f ps, inputs %.1f ps)" \
        $name [$source_net getName] $gain $worst_slack $inputs]
    return 1
}

# Capture step: delay buffers between the end register's leaf and its loads
proc eco_clock_capture {inst worst_slack step} {
    global skew_margin_ps skew_buffer skew_buffer_ps skew_buffers_max
    set block [ord::get_db_block]
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf [eco_clock_driver $leaf_net]
    if {$leaf eq ""} {
        return 0
    }
    set count [expr {int(ceil(($skew_margin_ps - $worst_slack) / $skew_buffer_ps))}]
    if {$count > $skew_buffers_max} {
        utl::info FLW 990 [format "useful skew: %s would need %d delay buffers" [eco_clock_name $inst] $count]
        return 0
    }
    set delay [expr {$count * $skew_buffer_ps}]
    set outputs 1e9
    set loads {}
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[$load findITerm CLK] eq "NULL"} {
            utl::info FLW 990 "useful skew: leaf [eco_clock_name $leaf] also clocks [eco_clock_name $load]"
            return 0
        }
        set outputs [expr {min($outputs, [eco_clock_slack $load 0])}]
        lappend loads $iterm
    }
    if {$outputs - $delay < $skew_margin_ps} {
        utl::info FLW 990 [format "useful skew: leaf %s stays, its registers' outputs have %.1f ps for %.1f ps" \
            [eco_clock_name $leaf] $outputs $delay]
        return 0
    }
    set master [[ord::get_db] findMaster $skew_buffer]
    lassign [$leaf getLocation] x y
    set driven $leaf_net
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master eco_skew_${step}_$index]
        set net [odb::dbNet_create $block eco_skew_net_${step}_$index]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $net
        lappend ::eco_extra_nets $net
        set driven $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    lappend ::eco_extra_nets $leaf_net
    utl::info FLW 993 [format "useful skew: %d %s after leaf %s, about %.0f ps later for %d registers (worst path %.1f ps, outputs %.1f ps)" \
        $count $skew_buffer [eco_clock_name $leaf] $delay [llength $loads] $worst_slack $outputs]
    return 1
}

set steps 0
while {$steps < $skew_steps_max} {
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack \
                           -group_path_count 1 -endpoint_path_count 1] 0]
    if {$worst eq "" || [get_property $worst slack] >= 0} {
        break
    }
    # A path object lasts only until the netlist changes
    set worst_slack [get_property $worst slack]
    set start [eco_clock_register [get_full_name [get_property $worst startpoint]]]
    set end   [eco_clock_register [get_full_name [get_property $worst endpoint]]]
    if {$start ne "NULL" && [eco_clock_launch $start $worst_slack]} {
        incr steps
        continue
    }
    if {$end ne "NULL" && [eco_clock_capture $end $worst_slack $steps]} {
        incr steps
        continue
    }
    break
}
utl::info FLW 992 "useful skew: $steps steps"
