# =============================================================================
# cts_pre.tcl - clock wire model and macro clock pins before the tree
# =============================================================================

# Clock nets are routed on M5 and up, whose resistance is well below the
# platform's clock wire estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked ahead
# of the registers. Their clock pins come off here and join the register tree
# afterwards, at the leaf of the register that drives their write data, so
# that the hold check at the macro sees no skew between the two.
proc data_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set ::macro_clock_taps {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pins {}
    set register ""
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match *clk $pin]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend clock_pins $iterm
            }
        } elseif {$register eq "" && [$iterm isInputSignal] && [regexp {^(wd_in|wdata_in)} $pin]} {
            set register [data_register $iterm]
        }
    }
    if {$register eq ""} {
        utl::warn FLW 941 "[$inst getName]: no register found behind its write data, clock pins kept"
        continue
    }
    foreach iterm $clock_pins {
        $iterm disconnect
        lappend ::macro_clock_taps [list $iterm $register]
    }
}
utl::info FLW 942 "[llength $::macro_clock_taps] macro clock pins held off the tree"
