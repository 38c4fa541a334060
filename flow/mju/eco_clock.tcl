# =============================================================================
# eco_clock.tcl - earlier clock for the top's late launching registers
# =============================================================================

# Sourced by the ECO's repair session (flow/scripts/eco.tcl, ECO_CLOCK_TCL)
# with the routed parasitics loaded, before its repairs. Sign-off of K27b
# (S16) missed setup at SS on 199 endpoints, all launched by two registers,
# a FIFO read pointer and the merge's selection state, each with fanouts of
# about 70 loads through one buffer. Both sat on clk_free leaves 750 ps
# from the clock port, about 120 ps later than the output stage's gated
# registers that they feed, since the routed wires of clk_free's upper
# levels came out longer than the tree stage estimated.
#
# While the worst setup path starts at a register, that register's clock
# pin moves from its leaf buffer's output to the leaf's input, which clocks
# it earlier by the leaf's delay, provided that every path into the register
# keeps this stage's margin after the move. The loop stops at the first
# worst path that it cannot help. The moved pins' nets lose their wires, and
# the repair that follows mends the hold paths that the earlier clock
# shortens. The same clock net feeds the register before and after, so the
# logic is unchanged.
#   setting            value
set skew_margin_ps     10.0
set skew_moves_max     6

set block [ord::get_db_block]

proc eco_clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

set moves 0
while {$moves < $skew_moves_max} {
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack \
                           -group_path_count 1 -endpoint_path_count 1] 0]
    if {$worst eq "" || [get_property $worst slack] >= 0} {
        break
    }
    set start [get_full_name [get_property $worst startpoint]]
    set cut [string last "/" $start]
    set name [string range $start 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string range $start [expr {$cut + 1}] end] ne "CLK"} {
        utl::info FLW 990 "useful skew: worst path starts at $start, not at a register"
        break
    }

    # The leaf buffer that drives the register's clock pin
    set clock_iterm [$inst findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    set leaf ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        utl::info FLW 990 "useful skew: the clock of $name is not driven by a buffer"
        break
    }
    set source_net [[$leaf findITerm A] getNet]
    set gain [expr {[eco_clock_arrival $start] - [eco_clock_arrival [$leaf getName]/A]}]

    # Every data input of the register keeps its margin after the move
    set worst_in 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
            set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "" && $slack < $worst_in} {
                set worst_in $slack
            }
        }
    }
    if {$worst_in - $gain < $skew_margin_ps} {
        utl::info FLW 990 [format "useful skew: %s stays, its inputs have %.1f ps for a %.1f ps earlier clock" \
            $name $worst_in $gain]
        break
    }

    $clock_iterm disconnect
    $clock_iterm connect $source_net
    lappend ::eco_extra_nets $leaf_net $source_net
    incr moves
    utl::info FLW 991 [format "useful skew: %s clocked from %s, %.1f ps earlier (worst path %.1f ps, inputs %.1f ps)" \
        $name [$source_net getName] $gain [get_property $worst slack] $worst_in]
}
utl::info FLW 992 "useful skew: $moves register clock pins moved"
