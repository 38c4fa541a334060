# =============================================================================
# channels.tcl - soft blockage over the plain channels
# =============================================================================

# The blockage keeps the global placer's logic west of the east column, while
# port buffers, repeaters and the clock tree may still be legalized in the
# channels. It comes after macro placement, which counts a soft blockage as
# full and would refuse the top's cells.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set column_left  0
set spine_bottom 0
set spine_top    [$core yMax]
set middle       [expr {([$core yMin] + [$core yMax]) / 2}]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "mju_slice"} {
        set box [$instance getBBox]
        set column_left [expr {max($column_left, [$box xMax])}]
        if {[$box yMax] < $middle} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
}

set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $column_left [$core yMax]]
$blockage setSoft

# Spine mouth
# Legalization left about 230 cells of the crowded column in the last
# rows of the spine, and their local nets overflowed the global route
# where the spine meets the column. The spine's rows end 30 um before the
# column's first rows, which keeps those cells in the column.
# A hard blockage there instead left tap cells outside any row (DPL-0004),
# because the tap cells come after this step.
set dbu         [$block getDbUnitsPerMicron]
set mouth_left  [expr {$column_left - 30 * $dbu}]
set mouth_right [expr {$column_left + round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top
            || [$box xMax] <= $mouth_left || [$box xMin] >= $mouth_right} {
        continue
    }
    set site    [$row getSite]
    set step    [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set west_sites [expr {($mouth_left - $origin_x) / $step}]
    set east_x     [expr {$origin_x + (($mouth_right - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
    }
    incr cut
}
utl::info FLW 941 "$cut spine rows cut back from the east column"

# Register file pins
# The capped route of K24 had few violations beside the register files'
# pins, where its cells stood at about 30% density; spread evenly across
# the column they would stand there at its 59%, which in the ingest left
# pins without access. The same keep-out as in the ingest goes in front of
# them.
source $::env(FLOW_SCRIPTS)/pin_keepout.tcl
