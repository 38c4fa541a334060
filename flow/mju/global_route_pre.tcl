# =============================================================================
# global_route_pre.tcl - clock net rule and layer capacity
# =============================================================================

# The tree's non-default rule made the global router charge about 200 tracks
# a grid cell to the clock root nets, which then overflowed the ingest
# channel on their own. The clock nets route on the default rule instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 971 "$cleared clock nets taken off their non-default rule"

# -----------------------------------------------------------------------------
# Layers and capacity
# -----------------------------------------------------------------------------

# ORFS reads FASTROUTE_TCL only in its floorplan stage, before the
# partitions are placed, so the top's adjustments are made here
source $::env(MJU_ROOT)/flow/mju/fastroute.tcl

# K26b carried 0.3 um M6 obstruction strips outside every partition edge, to
# keep the top's M6 off the partitions after K25's one short there. Its
# detailed route stalled at 5 violations, all against those strips where
# nets come down to the partitions' M4 pins, so the strips are gone again.
