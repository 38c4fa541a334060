# =============================================================================
# pin_keepout.tcl - cell keep-out in front of the register file pins
# =============================================================================

# Each register file has about 270 pins 0.144 um apart on one edge, on M4.
# With cells right up to the 2 um halo, the detailed router found no path to
# some of them (DRT-0255). A placement blockage keeps the 4 um beyond the
# halo free for their escapes.
set block  [ord::get_db_block]
set halo   [ord::microns_to_dbu 2.0]
set strip  [ord::microns_to_dbu 4.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set pin_box [[$inst findITerm wdata_in\[0\]] getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        set x0 [expr {[$box xMin] - $halo - $strip}]
        set x1 [expr {[$box xMin] - $halo}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {[$box xMax] + $halo + $strip}]
    }
    odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]
}
