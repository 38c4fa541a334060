# =============================================================================
# layout.tcl - utilization, SLVT share, channels and orientations of a level
# =============================================================================

read_db $::env(LAYOUT_DATABASE)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set stage $::env(LAYOUT_STAGE)

set misses 0
proc result {ok item detail} {
    global misses
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr misses
    }
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc um2 {area} {
    return [expr {$area / double([ord::microns_to_dbu 1]) / [ord::microns_to_dbu 1]}]
}

puts "NOTE database: [$block getName], $::env(LAYOUT_DATABASE) ($stage)"

# -----------------------------------------------------------------------------
# Instances by kind
# -----------------------------------------------------------------------------

set partition_masters {mju_slice mju_ingest}
set partitions {}
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] in $partition_masters} {
            lappend partitions $inst
        } else {
            lappend macros $inst
        }
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    result 0 cells "no standard cells in the database"
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}
proc repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB|TIE)} [[$inst getMaster] getName]]
}

# Macro boxes grown by their halos and clipped to a window
proc keepout {inst window} {
    lassign $window x0 y0 x1 y1
    set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
    set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
    set box [$inst getBBox]
    set left   [expr {max([$box xMin] - $halo_x, $x0)}]
    set bottom [expr {max([$box yMin] - $halo_y, $y0)}]
    set right  [expr {min([$box xMax] + $halo_x, $x1)}]
    set top    [expr {min([$box yMax] + $halo_y, $y1)}]
    return [expr {$right > $left && $top > $bottom ? double($right - $left) * ($top - $bottom) : 0.0}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# A partition: standard cells over the core less macros and their halos. The
# top: its standard cells less the repeaters in the channels, over the east
# column less its macros and halos. The column starts at the east edge of the
# easternmost partition.
if {![llength $partitions]} {
    set window [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set region "core"
    set used 0.0
    foreach inst $cells {
        set used [expr {$used + [cell_area $inst]}]
    }
} else {
    set column_left [$core xMin]
    foreach inst $partitions {
        set column_left [expr {max($column_left, [[$inst getBBox] xMax])}]
    }
    set window [list $column_left [$core yMin] [$core xMax] [$core yMax]]
    set region [format "east column from x = %.2f um" [um $column_left]]
    set used 0.0
    set channel_repeaters 0
    foreach inst $cells {
        set inside [expr {[[$inst getBBox] xMin] >= $column_left}]
        if {!$inside && [repeater $inst]} {
            incr channel_repeaters
            continue
        }
        set used [expr {$used + [cell_area $inst]}]
    }
    set region "$region, $channel_repeaters channel repeaters left out"
}
lassign $window x0 y0 x1 y1
set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
foreach inst $macros {
    set free [expr {$free - [keepout $inst $window]}]
}
set utilization [expr {100.0 * $used / $free}]
set detail [format "%.1f%% (%.0f um2 of cells over %.0f um2, %s)" $utilization [um2 $used] [um2 $free] $region]

# The specification sets the start, so the placed start is judged and the
# final figure is reported against it
set target    $::env(LAYOUT_UTILIZATION)
set tolerance $::env(LAYOUT_UTILIZATION_TOLERANCE)
if {$stage eq "start"} {
    result [expr {abs($utilization - $target) <= $tolerance}] utilization \
        "$detail, start $target% within $tolerance points"
} else {
    puts "NOTE utilization: $detail, start $target%"
}

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------

if {$stage ne "start"} {
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    set limit $::env(LAYOUT_SLVT_LIMIT)
    set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
    result [expr {$share <= $limit}] slvt \
        [format "%.1f%% of %d cells (%d SLVT), at most %s%%" $share [llength $cells] $slvt $limit]
}

# -----------------------------------------------------------------------------
# Plain channels
# -----------------------------------------------------------------------------

# From every partition edge to the nearest partition that faces it, or else
# to the die edge. The gap east of the easternmost partitions is the east
# column, which holds logic and is no channel.
proc facing {box other side} {
    switch -- $side {
        west  { set gap [expr {[$box xMin] - [$other xMax]}]; set overlap [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}] }
        east  { set gap [expr {[$other xMin] - [$box xMax]}]; set overlap [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}] }
        south { set gap [expr {[$box yMin] - [$other yMax]}]; set overlap [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}] }
        north { set gap [expr {[$other yMin] - [$box yMax]}]; set overlap [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}] }
    }
    return [expr {$gap >= 0 && $overlap > 0 ? $gap : -1}]
}

if {$stage ne "start" && [llength $partitions]} {
    set limit $::env(LAYOUT_CHANNEL_LIMIT)
    set judged {}
    set widest 0.0
    set plain 0
    set channel_misses 0
    foreach inst $partitions {
        set box [$inst getBBox]
        foreach side {west east south north} {
            set gap -1
            set neighbour "die edge"
            foreach other $partitions {
                if {$other eq $inst} {
                    continue
                }
                set found [facing $box [$other getBBox] $side]
                if {$found >= 0 && ($gap < 0 || $found < $gap)} {
                    set gap $found
                    set neighbour [$other getName]
                }
            }
            if {$gap < 0} {
                switch -- $side {
                    west  { set gap [expr {[$box xMin] - [$die xMin]}] }
                    east  { set gap [expr {[$die xMax] - [$box xMax]}] }
                    south { set gap [expr {[$box yMin] - [$die yMin]}] }
                    north { set gap [expr {[$die yMax] - [$box yMax]}] }
                }
            }

            set key [lsort [list [$inst getName] $neighbour]]
            if {$neighbour eq "die edge"} {
                set key [list [$inst getName] $side]
            }
            if {$key in $judged} {
                continue
            }
            lappend judged $key

            set label [format "%-9s %-5s to %-9s" [$inst getName] $side $neighbour]
            if {$side eq "east" && $neighbour eq "die edge" && [$box xMax] == $column_left} {
                puts [format "NOTE channel %s %7.2f um, the east column" $label [um $gap]]
                continue
            }
            set width [um $gap]
            incr plain
            set widest [expr {max($widest, $width)}]
            if {$width > $limit} {
                puts [format "FAIL channel %s %7.2f um, over %s um" $label $width $limit]
                incr channel_misses
                incr misses
            } else {
                puts [format "PASS channel %s %7.2f um" $label $width]
            }
        }
    }
    if {!$channel_misses} {
        result 1 channels [format "%d plain channels, widest %.2f um, at most %s um" \
                               $plain $widest $limit]
    }
} elseif {$stage ne "start"} {
    puts "NOTE channels: [$block getName] holds no partition, so it has no channels"
}

# -----------------------------------------------------------------------------
# Orientation
# -----------------------------------------------------------------------------

# Every macro has its pins along one edge and is placed R0 or MY within its
# own level. The planned macros per level are those of LANES = 4.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set planned_macros [dict create \
    mju        {fakeregfile_128x64 2} \
    mju_ingest {fakeregfile_128x64 4} \
    mju_slice  {fakeram_256x128    4}]

set level [$block getName]
if {![dict exists $planned_macros $level]} {
    result 0 macros "no macro plan for level $level"
} else {
    lassign [dict get $planned_macros $level] macro_master planned
    set found 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $macro_master} {
            incr found
        } else {
            result 0 "macro [plain_name $inst]" "master [[$inst getMaster] getName], none but $macro_master is planned"
        }
    }
    result [expr {$found == $planned}] macros "$found of $macro_master, $planned planned"
}

# Banks by lane. Bank i serves lane i, and lanes 2k and 2k + 1 share a lane
# channel, so the even bank is the west bank of its pair and faces east.
if {$level eq "mju_slice"} {
    set banks [dict create]
    foreach inst $macros {
        if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
            dict set banks $lane $inst
        } else {
            result 0 "orientation [plain_name $inst]" "[$inst getOrient], no lane in its name"
        }
    }
    foreach lane [lsort -integer [dict keys $banks]] {
        set inst     [dict get $banks $lane]
        set orient   [$inst getOrient]
        set partner  [expr {$lane ^ 1}]
        set west     [expr {$lane % 2 == 0}]
        set side     [expr {$west ? "west" : "east"}]
        set expected [expr {$west ? "MY" : "R0"}]
        set x        [[$inst getBBox] xMin]
        set detail   [format "%s, %s bank of lanes %d and %d at x = %.2f um" \
                          $orient $side [expr {$lane & ~1}] [expr {$lane | 1}] [um $x]]
        if {![dict exists $banks $partner]} {
            result 0 "orientation [plain_name $inst]" "$detail, no bank of lane $partner"
            continue
        }
        set partner_x [[[dict get $banks $partner] getBBox] xMin]
        if {$west != ($x < $partner_x)} {
            result 0 "orientation [plain_name $inst]" "$detail, on the wrong side of lane $partner"
            continue
        }
        result [expr {$orient eq $expected}] "orientation [plain_name $inst]" "$detail, $expected planned"
    }
} else {
    foreach inst $macros {
        set orient [$inst getOrient]
        result [expr {$orient in {R0 MY}}] "orientation [plain_name $inst]" "$orient, R0 or MY"
    }
}

# The south row is mirrored about the x axis, so that the pins of every
# slice face the spine. The ingest keeps the pin sides of its own view.
#   instance   master      orientation  place
set planned_partitions {
    u_ingest   {mju_ingest  R0           "west end"}
    u_slice0   {mju_slice   R0           "north row"}
    u_slice1   {mju_slice   R0           "north row"}
    u_slice2   {mju_slice   MX           "south row"}
    u_slice3   {mju_slice   MX           "south row"}
}
if {$level eq "mju"} {
    dict for {name plan} $planned_partitions {
        lassign $plan master expected place
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            result 0 "orientation $name" "no instance, $master in the $place planned"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            result 0 "orientation $name" "master [[$inst getMaster] getName], $master planned"
            continue
        }
        result [expr {[$inst getOrient] eq $expected}] "orientation $name" \
            "[$inst getOrient], $place, $expected planned"
    }
    foreach inst $partitions {
        if {![dict exists $planned_partitions [$inst getName]]} {
            result 0 "orientation [plain_name $inst]" "[$inst getOrient], no such partition instance is planned"
        }
    }
} elseif {[llength $partitions]} {
    result 0 partitions "[llength $partitions] partition instances in $level, which holds none"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses} {
    puts "LAYOUT CHECK FAILED: $misses misses"
    exit 1
}
puts "LAYOUT CHECK PASSED"
