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
# Clock spine
# -----------------------------------------------------------------------------

# The tree builder balances a register tree against the macros' insertion
# delay with delay buffers on every branch, and with the gated branches on
# the macro tree it stacked hundreds of them. Its tree for two delay lines,
# one by the port and one in the east column, put its root between them and
# took the partitions' branch 500 um east and back (runs/top.rst).
# The partitions' clock is therefore built here by hand, and the tree
# builder only builds the trees behind the top's lines. A spine runs from
# the port through the south and west channels into the centre channel and
# splits between the slice columns into two equal branches, one to each
# slice pair. The ingest takes a line from the port. The top's clock gates
# and its free registers take a line each from the split to the east
# column, because the gated registers sit an ICG and a subtree after the
# free ones. The post hook sets the length of every line.
source $::env(MJU_ROOT)/flow/mju/clock_balance.tcl

set source [[$block findBTerm clk] getNet]
set ingest_pins {}
set west_pins   {}
set east_pins   {}
set gate_pins   {}
set free_pins   {}
set slice_pins  {}
set ::free_registers {}
foreach iterm [$source getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "mju_ingest"} {
        lappend ingest_pins $iterm
        set ingest_box [$inst getBBox]
    } elseif {$master eq "mju_slice"} {
        lappend slice_pins $iterm
    } elseif {[string match ICG* $master]} {
        lappend gate_pins $iterm
    } else {
        lappend free_pins $iterm
        dict set ::free_registers [plain_name [$inst getName]] 1
    }
}

# Channel lines from the partitions' outlines (um)
set scale      [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set slice_left   1e9
set slice_right  0
set south_top    0
set north_bottom 1e9
foreach iterm $slice_pins {
    set box [[$iterm getInst] getBBox]
    set slice_left   [expr {min($slice_left, [$box xMin])}]
    set slice_right  [expr {max($slice_right, [$box xMax])}]
    if {[[$iterm getInst] getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set west_x   [expr {([$ingest_box xMax] + $slice_left) / 2.0 / $scale}]
set south_y  [expr {([$core yMin] + [$ingest_box yMin]) / 2.0 / $scale}]
set centre_y [expr {($south_top + $north_bottom) / 2.0 / $scale}]
set top_x    [expr {($slice_right + [$core xMax]) / 2.0 / $scale}]

# Slice pairs by the x of their clock pins, west pair first
set pair_x {}
foreach iterm $slice_pins {
    set x [expr {[[$iterm getBBox] xMin] / double($scale)}]
    if {[lsearch -real $pair_x $x] < 0} {
        lappend pair_x $x
    }
}
set pair_x  [lsort -real $pair_x]
set split_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2.0}]
foreach iterm $slice_pins {
    if {[[$iterm getBBox] xMin] / double($scale) < $split_x} {
        lappend west_pins $iterm
    } else {
        lappend east_pins $iterm
    }
}
set ingest_x [expr {[[[lindex $ingest_pins 0] getBBox] xMin] / double($scale)}]

# Channel between the slice columns (um)
set column_left  1e9
set column_right 0
foreach iterm $slice_pins {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getBBox] xMin] / double($scale) < $split_x} {
        set column_right [expr {max($column_right, [$box xMax])}]
    } else {
        set column_left [expr {min($column_left, [$box xMin])}]
    }
}
set column_x [expr {($column_left + $column_right) / 2.0 / $scale}]

set top_points [list [list [lindex $pair_x 1] $centre_y] \
                    [list $top_x [expr {$centre_y - 20}]] [list $top_x [expr {$centre_y + 20}]]]
set split [build_delay_line clk_split $source {} [list     [list $west_x $south_y] [list $west_x $centre_y]     [list [lindex $pair_x 0] $centre_y] [list $split_x $centre_y]]]
build_delay_line clk_west   $split  $west_pins   [list [list [lindex $pair_x 0] $centre_y]]
build_delay_line clk_east   $split  $east_pins   [list [list [lindex $pair_x 1] $centre_y]]
build_delay_line clk_top    $split  $gate_pins   $top_points
build_delay_line clk_free   $split  $free_pins   $top_points
build_delay_line clk_ingest $source $ingest_pins [list [list $ingest_x $south_y] \
    [list [expr {$ingest_x + 30}] $south_y]]

# -----------------------------------------------------------------------------
# Ring clock
# -----------------------------------------------------------------------------

# The ring_clk port is on the south edge and the top's ring registers sit
# beside it, while the partitions' ring_clk pins lie up to 470 um away. One
# tree over both put its root at the die's centre and brought the top's
# leaf back to the south edge through the tree builder's long-wire buffers
# (285.8 ps at FF, hold -194.6 ps in S5). The ring is built like clk: a
# line along the south channel to the channel between the slice columns,
# from there a line up to the centre channel with a branch to each slice
# pair, and a line of its own to the ingest. The top's registers get a tree
# of their own behind a line at the port, which the post hook sets against
# the slices. Every line has stages of 70 um at most. Routed, the
# ingest's former 120 um stages ran on M4 and were 65 ps slower at SS than
# the tree stage's M5 estimate (K25e), while the 60 um stages of the south
# line erred by 12 ps.
#   setting       value (um)
set ring_stage_um     70.0
set ring_source [[$block findBTerm ring_clk] getNet]
set ring_ingest_pins {}
set ring_west_pins   {}
set ring_east_pins   {}
set ring_top_pins    {}
foreach iterm [$ring_source getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set x [expr {[[$iterm getBBox] xMin] / double($scale)}]
    if {$master eq "mju_ingest"} {
        lappend ring_ingest_pins $iterm
        set ring_ingest_x $x
    } elseif {$master eq "mju_slice" && $x < $split_x} {
        lappend ring_west_pins $iterm
    } elseif {$master eq "mju_slice"} {
        lappend ring_east_pins $iterm
    } else {
        lappend ring_top_pins $iterm
    }
}
set port_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $scale}]
set port_point   [list $port_x $south_y]
set column_point [list $column_x $south_y]

set ring_south [build_delay_line ring_south $ring_source {} \
    [concat [list $port_point] [path_points [list $port_point $column_point] $ring_stage_um]]]
build_delay_line ring_ingest $ring_source $ring_ingest_pins \
    [concat [list $port_point] [path_points [list $port_point [list $ring_ingest_x $south_y]] $ring_stage_um]]
set ring_spine [build_delay_line ring_spine $ring_south {} \
    [path_points [list $column_point [list $column_x $centre_y]] $ring_stage_um]]
build_delay_line ring_west $ring_spine $ring_west_pins [list [list [lindex $pair_x 0] $centre_y]]
build_delay_line ring_east $ring_spine $ring_east_pins [list [list [lindex $pair_x 1] $centre_y]]
build_delay_line ring_top  $ring_source $ring_top_pins \
    [list $port_point [list [expr {$port_x + 10}] [expr {$south_y + 10}]]]

utl::info FLW 963 [format "clock lines: %d gates and %d free registers on clk, %d top registers on ring_clk" \
    [llength $gate_pins] [llength $free_pins] [llength $ring_top_pins]]

# The tree builder starts from the top's lines and every clock gate's
# output, and leaves the spines and the partition lines alone
set roots {clk_top clk_free ring_top}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend roots [$gated getName]
        }
    }
}
# Leaf clusters of up to 50 um gave leaf nets of 85 um after placement and
# up to 72 ps of clock slew at TT, against 60 ps. Clusters are held to 30 um.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -sink_clustering_max_diameter 30 -clk_nets {[join $roots " "]}"
