# =============================================================================
# clock_leaves.tcl - registers on leaf nets, leaf buffers at their registers
# =============================================================================

# Sourced by cts_post.tcl once the tree exists, ahead of the branch balance.
# The tree builder left two kinds of long clock wire that failed the clock
# slew limit at sign-off (60 ps at TT):
#  - A register hung on a net one level above the leaves, beside the leaf
#    buffers that the net drives. On the ingest, held_data[36] of the
#    configuration crossing sat 52 um from its driver on such a net and read
#    103 ps (whole sign-off run S7).
#  - A leaf buffer placed away from its registers. On the slice, the leaf
#    buffer of pass FIFO entry 14 stood at x = 117 um in a lane channel and
#    its 16 registers at x = 151 to 164 um, east of the fourth bank, and read
#    up to 292 ps (whole sign-off run S6, 418 pins over).
# Here the first kind moves to the nearest leaf net of the same branch, one
# buffer later, as its neighbours are. A leaf whose registers span more than
# 50 um (width plus height) is split in two behind a copy of its buffer, and
# each leaf buffer moves to the centre of its registers when it stands
# farther from them than 12 um.
# The cells are legalized afterwards by the caller.

set ::leaf_move_limit_um 12.0
set ::leaf_split_span_um  50.0

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks of a clock net: buffers and other cells (registers, gates, macros).
# The tree builder's dummy loads (buffers whose output drives nothing) are
# neither.
proc clock_sinks {net} {
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            if {![is_dummy_load $inst]} {
                lappend buffers $inst
            }
        } else {
            lappend others $iterm
        }
    }
    return [list $buffers $others]
}

proc is_dummy_load {inst} {
    set out [$inst findITerm Y]
    return [expr {$out eq "NULL" || [$out getNet] eq "NULL"}]
}

proc dummy_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_buffer $inst] && [is_dummy_load $inst]} {
            lappend loads $inst
        }
    }
    return $loads
}

# A leaf net drives registers and no buffer or macro
proc is_leaf_net {net} {
    lassign [clock_sinks $net] buffers others
    if {[llength $buffers] > 0 || [llength $others] == 0} {
        return 0
    }
    foreach iterm $others {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

proc clock_leaves_repair {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$::leaf_move_limit_um * $dbu}]
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            set driver [leaf_driver $net]
            if {$driver ne "" && [is_buffer $driver]} {
                lappend clock_nets $net
            }
        }
    }

    # Registers beside leaf buffers go one level down
    set moved_pins 0
    foreach net $clock_nets {
        lassign [clock_sinks $net] buffers others
        set leaves {}
        foreach buffer $buffers {
            set out [[$buffer findITerm Y] getNet]
            if {$out ne "NULL" && [is_leaf_net $out]} {
                lappend leaves $buffer
            }
        }
        if {[llength $leaves] == 0} {
            continue
        }
        foreach iterm $others {
            set inst [$iterm getInst]
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                continue
            }
            lassign [inst_centre $inst] x y
            set best ""
            set best_distance 0
            foreach leaf $leaves {
                lassign [inst_centre $leaf] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            set target [[$best findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $target
            incr moved_pins
            utl::info FLW 944 [format "%s/CLK from %s to %s (%.1f um from its buffer)" \
                [$inst getName] [$net getName] [$target getName] [expr {double($best_distance) / $dbu}]]
        }
    }

    # Leaves whose registers spread wider than the limit allows are split in
    # two along their longer side, each half behind a copy of the buffer
    set split_leaves 0
    set split_limit [expr {$::leaf_split_span_um * $dbu}]
    foreach net $clock_nets {
        if {![is_leaf_net $net]} {
            continue
        }
        lassign [clock_sinks $net] buffers others
        set xs {}
        set ys {}
        foreach iterm $others {
            lassign [inst_centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
        set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
        if {[llength $others] < 4 || $span_x + $span_y <= $split_limit} {
            continue
        }
        set axis [expr {$span_x >= $span_y ? 0 : 1}]
        set cut [lindex [expr {$axis == 0 ? $xs : $ys}] [expr {[llength $others] / 2}]]
        set driver [leaf_driver $net]
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
        set half [odb::dbNet_create $block [$net getName]_split]
        $half setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $half
        foreach iterm $others {
            set centre [inst_centre [$iterm getInst]]
            if {[lindex $centre $axis] >= $cut} {
                $iterm disconnect
                $iterm connect $half
            }
        }
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        lappend clock_nets $half
        incr split_leaves
        utl::info FLW 947 [format "%s split: %d registers over %.1f x %.1f um" \
            [$net getName] [llength $others] [expr {double($span_x) / $dbu}] [expr {double($span_y) / $dbu}]]
    }

    # Leaf buffers to the centre of their registers
    set moved_buffers 0
    set worst_before 0.0
    foreach net $clock_nets {
        if {![is_leaf_net $net]} {
            continue
        }
        lassign [clock_sinks $net] buffers others
        set sx 0
        set sy 0
        foreach iterm $others {
            lassign [inst_centre [$iterm getInst]] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $others]}]
        set cy [expr {$sy / [llength $others]}]
        set driver [leaf_driver $net]
        lassign [inst_centre $driver] dx dy
        set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
        set worst_before [expr {max($worst_before, double($distance) / $dbu)}]
        if {$distance <= $limit || [$driver getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set box [$driver getBBox]
        $driver setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] \
            [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
        $driver setPlacementStatus PLACED
        # The dummy loads that balance the leaf stay beside its buffer
        foreach load [dummy_loads $net] {
            $load setLocation {*}[$driver getLocation]
            $load setPlacementStatus PLACED
        }
        incr moved_buffers
        utl::info FLW 945 [format "%s moved %.1f um to the centre of its %d registers" \
            [$driver getName] [expr {double($distance) / $dbu}] [llength $others]]
    }
    utl::info FLW 946 [format "clock leaves: %d register clock pins moved one level down, %d leaves split, %d leaf buffers moved (farthest %.1f um from its registers before)" \
        $moved_pins $split_leaves $moved_buffers $worst_before]
}

clock_leaves_repair
