# =============================================================================
# cts_pre.tcl - top clock wire model and register file clock pins
# =============================================================================

# Clock nets are routed on M5 and up, whose resistance is well below the
# platform's clock wire estimate
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Register file clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the register files on the partitions' macro
# tree, clocked far ahead of the top's flops. Their clock pins come off here
# and join the leaf net of a register on the same clock after the tree. That
# register is found behind the port's address, else behind its enable. The
# store's write address comes from gated flops, and a gated leaf would stop
# the write clock, so only a register on the pin's own clock net qualifies.
proc clock_neighbour {iterm clock_net} {
    set visited {}
    set front [list [$iterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [lsearch -exact $visited $net] >= 0} {
                continue
            }
            lappend visited $net
            foreach candidate [$net getITerms] {
                if {![$candidate isOutputSignal]} {
                    continue
                }
                set driver [$candidate getInst]
                set clock [$driver findITerm CLK]
                if {$clock ne "NULL"} {
                    if {[$clock getNet] eq $clock_net} {
                        return $driver
                    }
                    continue
                }
                if {[[$driver getMaster] isBlock]} {
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

#   clock pin  pins searched in order
set port_pins {
    rclk        {raddr_in ren_in}
    wclk        {waddr_in wen_in}
}

set ::register_file_taps {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    foreach {clock_pin searched} $port_pins {
        set clock [$inst findITerm $clock_pin]
        set clock_net [$clock getNet]
        if {$clock_net eq "NULL"} {
            continue
        }
        set register ""
        foreach pin $searched {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$inst findITerm ${pin}\[0\]]
            }
            set register [clock_neighbour $iterm $clock_net]
            if {$register ne ""} {
                break
            }
        }
        if {$register eq ""} {
            utl::warn FLW 961 "[$inst getName]/$clock_pin: no register on its clock found, pin kept on the tree"
            continue
        }
        $clock disconnect
        lappend ::register_file_taps [list $clock $register]
        utl::info FLW 962 "[$inst getName]/$clock_pin joins the leaf of [$register getName]"
    }
}

# -----------------------------------------------------------------------------
# Delay lines
# -----------------------------------------------------------------------------

# The tree builder balances a register tree against the macros' insertion
# delay with delay buffers on every branch, and with the gated branches on
# the macro tree it stacked hundreds of them. The tree is built without that.
# Instead clk splits at the port into two branches, each behind a delay line
# of its own: one to the partitions' clock pins, placed by the port, and one
# to the top's registers and clock gates, placed where the east column meets
# the south channel. The post hook moves stages between the two lines until
# the top's registers see the partitions' mean register arrival.
source $::env(MJU_ROOT)/flow/mju/clock_balance.tcl

set source [[$block findBTerm clk] getNet]
set partition_pins {}
set top_pins {}
foreach iterm [$source getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
        lappend partition_pins $iterm
    } else {
        lappend top_pins $iterm
    }
}

set column_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mju_slice"} {
        set column_left [expr {max($column_left, [[$inst getBBox] xMax])}]
    }
}
set core [$block getCoreArea]

build_delay_line clk_partitions $source $partition_pins \
    [list [expr {[$core xMin] + 2000}] [$core yMin]] 1
build_delay_line clk_top $source $top_pins \
    [list [expr {$column_left + 2000}] [$core yMin]] 1
