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

# -----------------------------------------------------------------------------
# Partition edges
# -----------------------------------------------------------------------------

# K25 routed to one violation, an M6 short 0.04 um inside u_slice3's east
# edge, where a net came down beside the edge to an M4 pin. An M6
# obstruction 0.3 um wide outside every partition edge keeps the top's M6
# wires and via pads off the partitions. No partition has a signal pin on M6.
set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]
set strip [ord::microns_to_dbu 0.3]
set strips 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach edge [list [list [expr {$x0 - $strip}] $y0 $x0 $y1] \
                      [list $x1 $y0 [expr {$x1 + $strip}] $y1] \
                      [list [expr {$x0 - $strip}] [expr {$y0 - $strip}] [expr {$x1 + $strip}] $y0] \
                      [list [expr {$x0 - $strip}] $y1 [expr {$x1 + $strip}] [expr {$y1 + $strip}]]] {
        odb::dbObstruction_create $block $m6 {*}$edge
        incr strips
    }
}
utl::info FLW 978 "$strips M6 strips along the partition edges"
