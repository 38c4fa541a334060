# =============================================================================
# channels.tcl - soft blockage over the plain channels
# =============================================================================

# The blockage keeps the global placer's logic west of the east column, while
# port buffers, repeaters and the clock tree may still be legalized in the
# channels. It comes after macro placement, which counts a soft blockage as
# full and would refuse the top's cells.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set column_left 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "mju_slice"} {
        set column_left [expr {max($column_left, [[$instance getBBox] xMax])}]
    }
}

set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $column_left [$core yMax]]
$blockage setSoft
