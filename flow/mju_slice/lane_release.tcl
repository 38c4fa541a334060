# =============================================================================
# lane_release.tcl - lane registers free again after global placement
# =============================================================================

# The registers that lane_placement.tcl held in place go back to PLACED, so
# that legalization and repair may move them. The scan chains follow.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} {
        continue
    }
    $inst setPlacementStatus PLACED
    incr released
}
utl::info FLW 934 "$released lane registers released"

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
