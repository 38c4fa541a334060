# =============================================================================
# pin_keepout.tcl - cell keep-out in front of the register file pins
# =============================================================================

# Each register file has about 270 pins 0.144 um apart on one edge, on M4.
# With cells right up to the 2 um halo, the detailed router found no path to
# some of them (DRT-0255). The rows are cut over the 4 um beyond the halo,
# so that no cell, tap or end cap stands there, and a placement blockage
# marks the same area for the floorplan check.
set block  [ord::get_db_block]
set halo   [ord::microns_to_dbu 2.0]
set strip  [ord::microns_to_dbu 4.0]

set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set pin [[$inst findITerm wdata_in\[0\]] getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set x0 [expr {[$box xMin] - $halo - $strip}]
        set x1 [expr {[$box xMin] - $halo}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {[$box xMax] + $halo + $strip}]
    }
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    lappend keepouts [list $x0 $y0 $x1 $y1]
}

# Rows that cross a keep-out are split around it
foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site   [$row getSite]
        set width  [$site getWidth]
        set name   [$row getName]
        set orient [$row getOrient]
        set y      [$box yMin]
        set left   [expr {($x0 - [$box xMin]) / $width}]
        set start  [expr {[$box xMin] + ((($x1 - [$box xMin]) + $width - 1) / $width) * $width}]
        set right  [expr {([$box xMax] - $start) / $width}]
        set origin [$box xMin]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $origin $y $orient HORIZONTAL $left $width
        }
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right $width
        }
    }
}
utl::info FLW 971 "[llength $keepouts] register file pin keep-outs, rows cut around them"
