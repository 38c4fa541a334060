# =============================================================================
# channel_usage.tcl - global route demand across the plain channels
# =============================================================================

# Each cut is a line across one channel. Demand is the number of nets whose
# route guides cross it, capacity the routing tracks that cross it on the
# layers that run along the channel.
proc channel_middle {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc channel_layers {tech direction} {
    set along [expr {$direction eq "vertical" ? "HORIZONTAL" : "VERTICAL"}]
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq $along
            && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
            lappend names [$layer getName]
        }
    }
    return $names
}

proc report_channel_usage {report} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]

    set slices {}
    foreach instance [$block getInsts] {
        switch [[$instance getMaster] getName] {
            mju_slice  { lappend slices [$instance getBBox] }
            mju_ingest { set ingest [$instance getBBox] }
        }
    }
    set slices [lsort -command {apply {{a b} {
        expr {[$a xMin] != [$b xMin] ? [$a xMin] - [$b xMin] : [$a yMin] - [$b yMin]}
    }}} $slices]
    lassign $slices south_west north_west south_east north_east

    set spine_bottom [$south_west yMax]
    set spine_top    [$north_west yMin]
    set top_edge     [[$block getDieArea] yMax]

    #   name                    direction   position                       from                   to
    set cuts [list \
        [list "spine, west half"  vertical   [channel_middle $south_west]   $spine_bottom          $spine_top] \
        [list "spine, east half"  vertical   [channel_middle $south_east]   $spine_bottom          $spine_top] \
        [list "north channel"     vertical   [channel_middle $north_west]   [$north_west yMax]     $top_edge] \
        [list "ingest channel"    horizontal $spine_top                     [$ingest xMax]         [$north_west xMin]] \
        [list "column channel"    horizontal $spine_top                     [$north_west xMax]     [$north_east xMin]]]

    puts $report [format "%-18s %7s %8s %7s" channel nets tracks usage]
    foreach cut $cuts {
        lassign $cut name direction position from to
        set layers [channel_layers $tech $direction]

        set nets 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                if {[[$guide getLayer] getName] ni $layers} {
                    continue
                }
                if {$direction eq "vertical"} {
                    set crosses [expr {[$box xMin] < $position && [$box xMax] > $position
                                       && [$box yMax] > $from && [$box yMin] < $to}]
                } else {
                    set crosses [expr {[$box yMin] < $position && [$box yMax] > $position
                                       && [$box xMax] > $from && [$box xMin] < $to}]
                }
                if {$crosses} {
                    incr nets
                    break
                }
            }
        }

        set tracks 0
        foreach layer_name $layers {
            set grid [$block findTrackGrid [$tech findLayer $layer_name]]
            set coordinates [expr {$direction eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
            foreach coordinate $coordinates {
                if {$coordinate > $from && $coordinate < $to} {
                    incr tracks
                }
            }
        }

        puts $report [format "%-18s %7d %8d %6.0f%%" $name $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
}
