# =============================================================================
# global_place.tcl - pull stray logic into the east column, then scan
# =============================================================================

# The global placer still leaves about one cell in a hundred over the spine or
# a partition, pulled there by the partitions' pins. Each such cell is moved
# to the column's west edge at its own height before legalization, so the
# channels keep only the repeaters and buffers that the repair steps add.
# Inverters move too, because at this point every inverter is the netlist's
# own logic, and one left behind stretches its flop's path across the die.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set slices_right 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "mju_slice"} {
        set slices_right [expr {max($slices_right, [[$instance getBBox] xMax])}]
    }
}

# The column's rows start a halo east of the slices
set column_left [$core xMax]
foreach row [$block getRows] {
    set left [[$row getBBox] xMin]
    if {$left >= $slices_right} {
        set column_left [expr {min($column_left, $left)}]
    }
}

# The timing-driven placer keeps the buffers that it adds on the way. A
# buffer in a channel stays there only if its chain of repeaters reaches a
# port or a partition pin. The register files count as the column's cells. One between two cells of the column is moved with
# them, since left behind it sent the store's write data on a 600 um detour.
proc reaches_boundary {instance} {
    set front [list $instance]
    set seen  [list $instance]
    while {[llength $front]} {
        set next {}
        foreach repeater $front {
            foreach iterm [$repeater getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    return 1
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set name [[$neighbour getMaster] getName]
                    if {[[$neighbour getMaster] isBlock] && ![string match fake* $name]} {
                        return 1
                    }
                    if {[regexp {^(BUF|HB|INV)} $name] && [lsearch -exact $seen $neighbour] < 0} {
                        lappend seen $neighbour
                        lappend next $neighbour
                    }
                }
            }
        }
        set front $next
    }
    return 0
}

set moved 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$instance isFixed] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {^(BUF|HB)} [$master getName]] && [reaches_boundary $instance]} {
        continue
    }
    set box [$instance getBBox]
    if {[$box xMin] < $column_left} {
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
        $instance setLocation $column_left $y
        incr moved
    }
}
utl::info FLW 951 "$moved cells moved from the channels into the east column"

# -----------------------------------------------------------------------------
# Column spread
# -----------------------------------------------------------------------------

# The placer stops at 0.3 overflow with the column's cells bunched at the
# spine's mouth, and the cells moved in above land there too. Legalized,
# the band from y = 60 to 140 um stood at 69 to 86% cell density against
# 48% for the whole column, and global routing kept about 40,000 units of
# overflow there after 15 rounds. Each cell's height is therefore moved
# toward the point where the column's cell area, counted from the south,
# would reach its share of the column's rows. The rows beside the register
# files are half as wide as those below them, so the share is counted in
# row area and not in height: counted in height, K24's rows beside the
# files stood at 66 to 99% against 50 to 65% below. Order in y is kept.
# Each cell goes the whole way to its even height: moved three quarters of
# the way, K26b's and K27's column still stood at 75 to 97% of its 4 um bins
# from y = 80 to 140 um against about 50% at its ends, and K26b's detailed
# route stalled there. Moved the whole way (K27b), the bins read 63 to 69%
# after placement and the route converged in 11 rounds.
#   setting        value
set spread_weight  1.00

set column_cells {}
set column_area  0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$instance isFixed] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$instance getBBox]
    if {[$box xMin] < $column_left} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend column_cells [list [expr {([$box yMin] + [$box yMax]) / 2}] $area $instance]
    set column_area [expr {$column_area + $area}]
}

# The column's rows from the south, each with its area
set column_rows {}
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $column_left} {
        continue
    }
    set area [expr {double([$box dx]) * [$box dy]}]
    lappend column_rows [list [$box yMin] [$box yMax] $area]
    set rows_area [expr {$rows_area + $area}]
}
set column_rows [lsort -integer -index 0 $column_rows]
if {![llength $column_rows]} {
    error "global_place: the east column has no rows"
}

# Cells are taken from the south, so the row that reaches a cell's share
# only moves north
set below   0.0
set reached 0.0
set index   0
foreach entry [lsort -real -index 0 $column_cells] {
    lassign $entry centre area instance
    set target [expr {$rows_area * ($below + $area / 2.0) / $column_area}]
    set below  [expr {$below + $area}]
    while {$index < [llength $column_rows] - 1
           && $reached + [lindex $column_rows $index 2] < $target} {
        set reached [expr {$reached + [lindex $column_rows $index 2]}]
        incr index
    }
    lassign [lindex $column_rows $index] row_bottom row_top row_area
    set even [expr {$row_bottom + ($row_top - $row_bottom) * min(1.0, ($target - $reached) / $row_area)}]
    set box [$instance getBBox]
    set y [expr {round($centre + $spread_weight * ($even - $centre)) - [$box getDY] / 2}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$box getDY])}]
    $instance setLocation [$box xMin] $y
}
utl::info FLW 953 [format "%d column cells spread in height" [llength $column_cells]]

# The placer also leaves the column's cells against its west edge: in K24,
# after the cells from the channels had been put there, legalization packed
# x = 432 to 444 um to 90 to 100% of its rows from y = 68 to 240 um while
# x = 444 to 455 um held 5 to 20% below the register files. The detailed
# route left 24,000 violations on M2 to M4 in the packed strip and almost
# none elsewhere. Each band of rows is therefore spread across the width
# that its rows leave, in the placer's order in x: a cell goes where the
# band's cell area, counted from the west, reaches its share.
#   setting        value (um)
set band_height    2.70

set band_step [expr {round($band_height * [$block getDbUnitsPerMicron])}]
array unset band_cells
array unset band_area
foreach entry $column_cells {
    set instance [lindex $entry 2]
    set box [$instance getBBox]
    set band [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $band_step}]
    lappend band_cells($band) $instance
}

# A band's width ends at the first row end that any of its rows reaches, so
# that the register files' halos and keep-outs stay clear
array unset band_right
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $column_left} {
        continue
    }
    set first [expr {([$box yMin] - [$core yMin]) / $band_step}]
    set last  [expr {([$box yMax] - 1 - [$core yMin]) / $band_step}]
    for {set band $first} {$band <= $last} {incr band} {
        if {![info exists band_right($band)] || [$box xMax] < $band_right($band)} {
            set band_right($band) [$box xMax]
        }
    }
}

set spread_x 0
foreach band [array names band_cells] {
    if {![info exists band_right($band)]} {
        continue
    }
    set right $band_right($band)
    set width [expr {$right - $column_left}]
    set ordered {}
    set total 0.0
    foreach instance $band_cells($band) {
        set box [$instance getBBox]
        set dx  [$box getDX]
        lappend ordered [list [expr {([$box xMin] + [$box xMax]) / 2}] $dx $instance]
        set total [expr {$total + $dx}]
    }
    set west 0.0
    foreach entry [lsort -integer -index 0 $ordered] {
        lassign $entry centre dx instance
        set x [expr {round($column_left + $width * ($west + $dx / 2.0) / $total - $dx / 2.0)}]
        set x [expr {min(max($x, $column_left), $right - $dx)}]
        set west [expr {$west + $dx}]
        $instance setLocation $x [[$instance getBBox] yMin]
        incr spread_x
    }
}
utl::info FLW 955 "$spread_x column cells spread across the column's width"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# The placer pulled the buffers of the slices' scan ports, which stand above
# the channel between the north slices, 110 um east over u_slice1 towards
# the slices' pins, so that their nets crossed the slice on M7. Each port's
# buffer is put at its port, and the net runs down the channel instead.
set core_box [$block getCoreArea]
set placed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    set port [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        if {![string match BUF* [[$instance getMaster] getName]] || [$instance isFixed]} {
            continue
        }
        set box [$instance getBBox]
        set x [expr {min(max([$port xMin], [$core_box xMin]), [$core_box xMax] - [$box getDX])}]
        set y [expr {min(max([$port yMin], [$core_box yMin]), [$core_box yMax] - [$box getDY])}]
        $instance setLocation $x $y
        incr placed
    }
}
utl::info FLW 952 "$placed port buffers put at their ports"

# -----------------------------------------------------------------------------
# Partition ties
# -----------------------------------------------------------------------------

# Every slice_id pin has a tie cell of its own, which the stray cell move
# above takes into the east column, up to 270 um from its pin (570 ps of
# slew at u_slice2 in K26a, against the views' 150 ps). Each tie goes 1 um
# outside the partition edge that holds its pin.
set gap  [ord::microns_to_dbu 1.0]
set tied 0
foreach instance [$block getInsts] {
    if {![string match TIE* [[$instance getMaster] getName]]} {
        continue
    }
    set load ""
    foreach iterm [$instance getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach candidate [[$iterm getNet] getITerms] {
            set master [[$candidate getInst] getMaster]
            if {[$master isBlock] && ![string match fake* [$master getName]]} {
                set load $candidate
            }
        }
    }
    if {$load eq ""} {
        continue
    }
    set pin  [$load getBBox]
    set part [[$load getInst] getBBox]
    set cell [$instance getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [list \
        [list [expr {$y - [$part yMin]}] $x [expr {[$part yMin] - $gap - [$cell getDY]}]] \
        [list [expr {[$part yMax] - $y}] $x [expr {[$part yMax] + $gap}]] \
        [list [expr {$x - [$part xMin]}] [expr {[$part xMin] - $gap - [$cell getDX]}] $y] \
        [list [expr {[$part xMax] - $x}] [expr {[$part xMax] + $gap}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    $instance setLocation $x $y
    incr tied
}
utl::info FLW 956 "$tied tie cells put beside their partition pins"

# -----------------------------------------------------------------------------
# Channel inverters
# -----------------------------------------------------------------------------

# The inverters that lead buses and the ingest's reset through the outer
# channels were held in place through global placement. They are released
# to legalization and sizing.
set released 0
foreach instance [$block getInsts] {
    if {[string match route_* [$instance getName]]} {
        $instance setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 954 "$released channel inverters released"

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
