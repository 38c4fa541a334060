# =============================================================================
# cts_pre.tcl - clock wire model and macro clock pins before the tree
# =============================================================================

# Clock nets are routed on M5 and up, whose resistance is well below the
# platform's clock wire estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked ahead
# of the registers. Their clock pins come off here and join the register tree
# afterwards through a buffer of their own, beside the register that drives
# their write data (their read address for a read clock).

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

# Data pin behind each clock pin
set data_pins {clk wd_in rclk raddr_in wclk wdata_in}

set ::macro_clock_taps {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    foreach {clock_pin data_pin} $data_pins {
        set clock [$inst findITerm $clock_pin]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set register [data_register [$inst findITerm ${data_pin}\[0\]]]
        if {$register eq ""} {
            utl::warn FLW 941 "[$inst getName]/$clock_pin: no register behind $data_pin, pin kept on the tree"
            continue
        }
        $clock disconnect
        lappend ::macro_clock_taps [list $clock $register]
    }
}
utl::info FLW 942 "[llength $::macro_clock_taps] macro clock pins held off the tree"
