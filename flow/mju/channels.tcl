# =============================================================================
# channels.tcl - keep the top's logic out of the plain channels
# =============================================================================

# A soft blockage keeps the global placer's logic west of the east column,
# while port buffers, repeaters and the clock tree may still be legalized in
# the channels. It comes after macro placement, which counts a soft blockage
# as full and would refuse the top's cells.
set block [ord::get_db_block]

set column_left 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "mju_slice"} {
        set column_left [expr {max($column_left, [[$instance getBBox] xMax])}]
    }
}

set blockage [odb::dbBlockage_create $block 0 0 $column_left [[$block getDieArea] yMax]]
$blockage setSoft
