# =============================================================================
# lane_placement.tcl - lane data registers beside their bank pins
# =============================================================================

# Left to the placer, the write registers of lanes 2 and 3 went to the
# channel of lanes 0 and 1, and their 128-bit write data crossed two banks
# on M6. Each lane's data registers are therefore placed bit by bit in
# columns beside the pins they serve, and held there during global
# placement. lane_release.tcl frees them again afterwards.

set block [ord::get_db_block]
set bank_master fakeram_256x128
set halo        2.0
set column_gap  0.27

# Lane register columns, counted from the bank pins outward
#   register         bank pins  column
set lane_columns {
    {entry            rd_out    0}
    {record           rd_out    1}
    {bypass_record    rd_out    2}
    {sram_write_data  wd_in     0}
    {waiting_record   wd_in     1}
}

# Each lane's word FIFO (head and seven entries) stands in four columns
# behind its lane registers, two rows a bit, so that it spans the height of
# the bank. In one row a bit, the eight flops of a bit filled their rows and
# pushed the read multiplexers out, and the global route overflowed there.
set fifo_first_column 3
set fifo_columns      4
set fifo_entries      7

# -----------------------------------------------------------------------------
# Rows and what already stands in them
# -----------------------------------------------------------------------------

# The hook runs inside a procedure, so what the procedures below share is
# global.
set ::lane_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::lane_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [[$row getSite] getWidth] [$row getOrient]]
}
set ::lane_rows [lsort -integer -index 1 $::lane_rows]

array set ::lane_taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    lappend ::lane_taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_in_row {y x0 x1} {
    if {![info exists ::lane_taken($y)]} {
        return 1
    }
    foreach span $::lane_taken($y) {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} {
            return 0
        }
    }
    return 1
}

# Nearest free site to (x, y) on the side of x given by direction, within
# steps sites of x, in the rows within reach of y (dbu), closest first
proc place_register {inst x y direction {reach 2000} {steps 48}} {
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row $::lane_rows {
        lassign $row rx0 ry0 rx1 ry1 site orient
        set distance [expr {abs(($ry0 + $ry1) / 2 - $y)}]
        if {$distance < $reach} {
            lappend candidates [list $distance $row]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign [lindex $candidate 1] rx0 ry0 rx1 ry1 site orient
        if {$direction > 0} {
            set start [expr {$rx0 + int(ceil(double($x - $rx0) / $site)) * $site}]
        } else {
            set start [expr {$rx0 + int(floor(double($x - $width - $rx0) / $site)) * $site}]
        }
        for {set step 0} {$step < $steps} {incr step} {
            set x0 [expr {$start + $direction * $step * $site}]
            set x1 [expr {$x0 + $width}]
            if {$x0 >= $rx0 && $x1 <= $rx1 && [free_in_row $ry0 $x0 $x1]} {
                $inst setOrient $orient
                $inst setLocation $x0 $ry0
                $inst setPlacementStatus FIRM
                lappend ::lane_taken($ry0) [list $x0 $x1]
                return
            }
        }
    }
    utl::error FLW 931 "no free site for [$inst getName] near ($x, $y)"
}

# -----------------------------------------------------------------------------
# Registers by lane
# -----------------------------------------------------------------------------

array set register {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.([a-z_]+)\[([0-9]+)\]\$} $name -> lane reg bit]} {
        set register($lane,$reg,$bit) $inst
    } elseif {[regexp {^u_match\.g_lane\[([0-9]+)\]\.u_words\.head_data\[([0-9]+)\]\$} $name -> lane bit]} {
        set register($lane,head,$bit) $inst
    } elseif {[regexp {^u_match\.g_lane\[([0-9]+)\]\.u_words\.g_entry\[([0-9]+)\]\.data\[([0-9]+)\]\$} $name -> lane entry bit]} {
        set register($lane,word$entry,$bit) $inst
    }
}

set placed 0
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} {
        continue
    }
    regexp {g_lane\\?\[([0-9]+)\\?\]} [$bank getName] -> lane
    set box [$bank getBBox]

    # MY puts the pins on the east edge
    if {[$bank getOrient] eq "MY"} {
        set direction 1
        set edge [$box xMax]
    } else {
        set direction -1
        set edge [$box xMin]
    }
    set width  [[$register($lane,entry,0) getMaster] getWidth]
    set offset [ord::microns_to_dbu [expr {$halo + $column_gap}]]
    set pitch  [expr {$width + [ord::microns_to_dbu $column_gap]}]

    # Lane registers
    foreach column $lane_columns {
        lassign $column reg pins index
        set x [expr {$edge + $direction * ($offset + $index * $pitch)}]
        for {set bit 0} {$bit < 128} {incr bit} {
            if {![info exists register($lane,$reg,$bit)]} {
                utl::error FLW 932 "lane $lane has no register $reg\[$bit\]"
            }
            lassign [[$bank findITerm "$pins\[$bit\]"] getAvgXY] found pin_x pin_y
            place_register $register($lane,$reg,$bit) $x $pin_y $direction
            incr placed
        }
    }

    # Word FIFO, bit by bit from the bottom of the bank
    lassign [[$bank findITerm "rd_out\[0\]"] getAvgXY] found pin_x first_y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set fifo_registers [list head]
    for {set entry 0} {$entry < $fifo_entries} {incr entry} {
        lappend fifo_registers word$entry
    }
    foreach reg $fifo_registers index [lsearch -all $fifo_registers *] {
        set column [expr {$fifo_first_column + $index % $fifo_columns}]
        set x [expr {$edge + $direction * ($offset + $column * $pitch)}]
        set rise [expr {($index / $fifo_columns) * $row_height}]
        for {set bit 0} {$bit < 145} {incr bit} {
            if {![info exists register($lane,$reg,$bit)]} {
                continue
            }
            set y [expr {$first_y + $rise + 2 * $bit * $row_height}]
            place_register $register($lane,$reg,$bit) $x $y $direction
            incr placed
        }
    }
}
utl::info FLW 933 "$placed lane and word FIFO registers placed beside their bank pins"

# -----------------------------------------------------------------------------
# Port registers at their pins
# -----------------------------------------------------------------------------

# An output keeps 200 ps inside the slice after its budget, and crd_pass and
# dead_count, whose registers the placer left between their logic in the
# lane channel and their pins on the west edge, missed it by up to 31.5 ps
# in the whole sign-off run S6. The match ports keep 225 ps inside the slice,
# and with bank 3 at the east edge the placer left match_last's register in
# the lane channel, 30.7 ps short after the global route stage's repair
# (run D29). Each register that drives an output of the west or east edge,
# directly or through an inverter or a buffer, and the register that
# samples match_ready, are held beside their pins, and the internal paths take
# the distance instead. The east pins at the spine end lie beside bank 3 and
# under it, so their registers take the rows under the bank.
proc port_register {net} {
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set core [$block getCoreArea]
set held 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(scan_|ring_)} $name]} {
        continue
    }
    set box [$bterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] <= [$core xMin]} {
        set edge_x [$core xMin]
        set direction 1
    } elseif {[$box xMin] >= [$core xMax]} {
        set edge_x [$core xMax]
        set direction -1
    } else {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set port_flop [port_register [$bterm getNet]]
    } elseif {$name eq "match_ready"} {
        set port_flop [$block findInst {u_match.ready$_SDFF_PN0_}]
        if {$port_flop eq "NULL"} {
            utl::error FLW 936 "no register u_match.ready for match_ready"
        }
    } else {
        continue
    }
    if {$port_flop eq "" || [$port_flop getPlacementStatus] eq "FIRM"} {
        continue
    }
    place_register $port_flop $edge_x $pin_y $direction 8000 400
    incr held
}
utl::info FLW 935 "$held port registers held beside their pins"
