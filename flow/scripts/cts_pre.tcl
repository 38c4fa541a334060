# =============================================================================
# cts_pre.tcl - clock wire model and macro clock pins before the tree
# =============================================================================

# Clock nets are routed on M5 and up, whose resistance is well below the
# platform's clock wire estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked ahead
# of the registers. Their clock pins come off here and join the register tree
# afterwards, at the leaf of the register nearest each macro.
set ::macro_clock_taps {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![string match *clk $pin] || $net eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [$pin_box xMin]
        set pin_y [$pin_box yMin]
        set nearest ""
        set best 0
        foreach sink [$net getITerms] {
            set flop [$sink getInst]
            if {![string match SDFH* [[$flop getMaster] getName]]} {
                continue
            }
            set box [$flop getBBox]
            set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $flop
                set best $distance
            }
        }
        if {$nearest eq ""} {
            utl::warn FLW 941 "[$inst getName]/$pin shares its clock net with no register and keeps it"
            continue
        }
        $iterm disconnect
        lappend ::macro_clock_taps [list $iterm $nearest]
    }
}
utl::info FLW 942 "[llength $::macro_clock_taps] macro clock pins held off the tree"
