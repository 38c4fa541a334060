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

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
