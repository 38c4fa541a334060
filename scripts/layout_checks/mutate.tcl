# =============================================================================
# mutate.tcl - bad copies of a database for the layout selftests
# =============================================================================

read_db $::env(MUTATE_DATABASE)

set block [ord::get_db_block]
set db    [ord::get_db]

proc logic_cells {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend found $inst
        }
    }
    return $found
}

switch -- $::env(MUTATION) {
    slvt {
        # Every cell that has an SLVT twin takes it
        set swapped 0
        foreach inst [logic_cells $block] {
            set name [[$inst getMaster] getName]
            if {![regsub {_(R|L)$} $name {_SL} twin]} {
                continue
            }
            set master [$db findMaster $twin]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr swapped
            }
        }
        puts "mutate: $swapped cells swapped to SLVT"
    }
    channel {
        set inst [$block findInst $::env(MUTATE_INSTANCE)]
        lassign $::env(MUTATE_SHIFT) dx dy
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
        puts "mutate: [$inst getName] moved by ($::env(MUTATE_SHIFT)) um"
    }
    orientation {
        # Origin restored after the turn
        set inst [$block findInst $::env(MUTATE_INSTANCE)]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set before [$inst getOrient]
        $inst setPlacementStatus PLACED
        $inst setOrient $::env(MUTATE_ORIENT)
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        puts "mutate: [$inst getName] turned from $before to [$inst getOrient] at ([$inst getLocation])"
    }
    utilization {
        # Every fourth cell removed
        set removed 0
        set index 0
        foreach inst [logic_cells $block] {
            if {[incr index] % 4 == 0} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "mutate: $removed cells removed"
    }
    default {
        error "unknown mutation $::env(MUTATION)"
    }
}

write_db $::env(MUTATE_OUTPUT)
