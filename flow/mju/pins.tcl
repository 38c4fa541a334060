# =============================================================================
# pins.tcl - mju port placement by edge and interface
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die_width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# place_pin leaves every pin FIRM. ORFS drops FOOTPRINT_TCL before its own
# pin placement step, whose place_pins then keeps these pins only because of
# that status.

# Spread ports evenly over one or more spans of an edge, in list order
proc spread_ports {ports layer edge spans} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set right  [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set top    [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set length 0.0
    foreach span $spans {
        set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
    }
    set pitch [expr {$length / [llength $ports]}]
    set span_index 0
    set position [expr {[lindex $spans 0 0] + $pitch / 2.0}]
    foreach port $ports {
        while {$position > [lindex $spans $span_index 1]} {
            set overrun [expr {$position - [lindex $spans $span_index 1]}]
            incr span_index
            set position [expr {[lindex $spans $span_index 0] + $overrun}]
        }
        switch $edge {
            west  { set location [list 0 $position];              set size {0.24 0.024} }
            east  { set location [list $right $position];         set size {0.24 0.024} }
            south { set location [list $position 0];              set size {0.024 0.24} }
            north { set location [list $position $top];           set size {0.024 0.24} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc instance_box {instance} {
    set box [$instance getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]
}

# The partition that a port reaches, or none when it reaches several or only
# the top's own logic
proc partition_of {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set found {}
    foreach iterm [[$bterm getNet] getITerms] {
        set instance [$iterm getInst]
        if {[[$instance getMaster] isBlock] && [[$instance getMaster] getName] ne "fakeregfile_128x64"} {
            lappend found $instance
        }
    }
    return [expr {[llength [lsort -unique $found]] == 1 ? [lindex $found 0] : ""}]
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

set column_left  0.0
set store_bottom $die_height
set store_top    0.0
foreach instance [$block getInsts] {
    lassign [instance_box $instance] left bottom right top
    switch [[$instance getMaster] getName] {
        mju_ingest {
            set ingest        $instance
            set ingest_bottom $bottom
        }
        mju_slice {
            set column_left [expr {max($column_left, $right)}]
        }
        fakeregfile_128x64 {
            set store_bottom [expr {min($store_bottom, $bottom)}]
            set store_top    [expr {max($store_top, $top)}]
        }
    }
}

# -----------------------------------------------------------------------------
# West: streams
# -----------------------------------------------------------------------------

# Each stream port faces its own pin on the ingest's west edge, on the same
# layer and track, so the wire across the west channel is straight
foreach port [concat [ports_matching outer_*] [ports_matching inner_*]] {
    set iterm ""
    foreach candidate [[[$block findBTerm $port] getNet] getITerms] {
        if {[$candidate getInst] eq $ingest} {
            set iterm $candidate
        }
    }
    if {$iterm eq ""} {
        error "pins: $port does not reach mju_ingest"
    }
    set box [$iterm getBBox]
    if {[$box xMin] != [[$ingest getBBox] xMin]} {
        error "pins: the ingest pin of $port is not on its west edge"
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer [$layer getName] -location [list 0 $y] \
        -pin_size {0.24 0.024} -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# West: clock and reset
# -----------------------------------------------------------------------------

# clk and rst_n enter in the south channel, the only way past the ingest
spread_ports {clk rst_n} M4 west [list [list 1.0 [expr {$ingest_bottom - 1.0}]]]

# -----------------------------------------------------------------------------
# East: joined pairs
# -----------------------------------------------------------------------------

# The register files sit on the east edge, so the ports take the edge above
# and below them. At the south end, pair_ready crossed 126 um of the column
# to the clock gate of the output stage, whose enable it drives, and missed
# setup there by 38 ps at global route (K26a). In the middle of the data
# pins (y = 87 um, K26b), the output stage's logic was placed toward them,
# onto the match buffers of u_slice3 at the same height, where the column
# then stood at 73% cell density and the detailed route stalled. The
# handshake and flags therefore stand at the centre channel's height, where
# no slice's match pins enter the column, and the data pins take the rest of
# the edge below the register files.
set slice_gap_bottom 0.0
set slice_gap_top    $die_height
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "mju_slice"} {
        lassign [instance_box $instance] left bottom right top
        if {$top <= $die_height / 2.0} {
            set slice_gap_bottom [expr {max($slice_gap_bottom, $top)}]
        } else {
            set slice_gap_top [expr {min($slice_gap_top, $bottom)}]
        }
    }
}
if {$slice_gap_top - $slice_gap_bottom < 4.0 || $slice_gap_top > $store_bottom} {
    error "pins: no centre channel below the register files for the pair handshake"
}
set gap_middle [expr {($slice_gap_bottom + $slice_gap_top) / 2.0}]
spread_ports {pair_valid pair_ready pair_hit pair_last} M4 east \
    [list [list [expr {$gap_middle - 1.2}] [expr {$gap_middle + 1.2}]]]

set pair_spans {}
foreach span [list [list 1.0 [expr {$gap_middle - 2.0}]] \
                   [list [expr {$gap_middle + 2.0}] [expr {$store_bottom - 1.0}]] \
                   [list [expr {$store_top + 1.0}] [expr {$die_height - 1.0}]]] {
    if {[lindex $span 1] - [lindex $span 0] >= 10.0} {
        lappend pair_spans $span
    }
}
spread_ports [ports_matching pair_data*] M4 east $pair_spans

# -----------------------------------------------------------------------------
# South: ring
# -----------------------------------------------------------------------------

set ring_ports [concat ring_clk ring_rst_n ring_in_valid [ports_matching ring_in_data*] \
                    ring_out_valid [ports_matching ring_out_data*]]
spread_ports $ring_ports M5 south [list [list [expr {$column_left + 1.0}] [expr {$die_width - 1.0}]]]

# -----------------------------------------------------------------------------
# North: scan
# -----------------------------------------------------------------------------

# The ingest's chains enter and leave above it, and the top's own chains
# and scan_en above the east column. The global router gives M7 over a
# partition no capacity, as it does the layers below, so the slices'
# chains come down a channel to the spine: those of the west slices down
# the channel east of the ingest, those of the east slices down the channel
# between the slice columns. Each group then runs along the spine's end
# nearer its pins, and none crosses the middle of the west half, which the
# step and insertion buses fill.
set ingest_right [lindex [instance_box $ingest] 2]
set west_left    $die_width
set west_right   0.0
set east_left    $die_width
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "mju_slice"} {
        lassign [instance_box $instance] left bottom right top
        set west_left [expr {min($west_left, $left)}]
    }
}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "mju_slice"} {
        lassign [instance_box $instance] left bottom right top
        if {$left == $west_left} {
            set west_right [expr {max($west_right, $right)}]
        } else {
            set east_left [expr {min($east_left, $left)}]
        }
    }
}

set groups [dict create]
set spans  [dict create]
foreach port [concat scan_en [ports_matching scan_in*] [ports_matching scan_out*]] {
    set partition [partition_of $port]
    if {$partition eq ""} {
        set key  top
        set span [list [expr {$column_left + 1.0}] [expr {$die_width - 1.0}]]
    } elseif {[[$partition getMaster] getName] ne "mju_slice"} {
        set key  [$partition getName]
        lassign [instance_box $partition] left bottom right top
        set span [list [expr {$left + 1.0}] [expr {$right - 1.0}]]
    } elseif {[lindex [instance_box $partition] 0] == $west_left} {
        set key  west_slices
        set span [list [expr {$ingest_right + 1.0}] [expr {$west_left - 1.0}]]
    } else {
        set key  east_slices
        set span [list [expr {$west_right + 1.0}] [expr {$east_left - 1.0}]]
    }
    dict lappend groups $key $port
    dict set spans $key $span
}
dict for {key ports} $groups {
    spread_ports $ports M5 north [list [dict get $spans $key]]
}
