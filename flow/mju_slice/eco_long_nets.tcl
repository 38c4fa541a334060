# =============================================================================
# eco_long_nets.tcl - repeaters on the long nets of the worst routed paths
# =============================================================================

# Sourced by the slice's ECO hook (eco_clock.tcl) with the routed parasitics
# loaded, ahead of the ECO's repair. D31's routed misses ran through nets
# that cross the banks between the lane channels behind the weak buffers of
# the placement stage's repair: on the path from lane 2's hit to bit 54 of
# the pass FIFO, place4427 (BUFx2) drove one load 68.6 um away over 140.9 um
# of wire, and the load saw 164.6 ps of slew and took 103.8 ps itself. The
# ECO's repair mends such a stage in its own estimate by resizing elsewhere
# on the path, and the rerouted nets gave the gain back: three rounds and
# the threshold swaps left the 16 entries of bits 54 and 42 at -29.2 ps with
# everything else met (D31e). Here each net whose wire delay on a path below
# the ECO's setup margin exceeds ECO_LONG_NET_PS gets a strong driver, and
# a repeater on the line to its critical loads when they stand further
# than ECO_LONG_NET_UM from the driver, as near halfway as the banks allow. The ECO then reroutes the changed
# nets with the critical nets' preference (ECO_GRT_ARGS).

set long_net_ps      $::env(ECO_LONG_NET_PS)
set long_net_um      $::env(ECO_LONG_NET_UM)
set long_net_max     $::env(ECO_LONG_NET_MAX)
set long_net_margin  $::env(ECO_SETUP_MARGIN)
set long_net_buffer  BUFx12f_ASAP7_75t_SL
set long_net_round   [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]

# Stronger footprint of a driver: buffers to the repeater, inverters to x8,
# other cells to their x2 variant where the kit has one. Cells in the
# flow's list of cells not to use are skipped.
proc long_net_stronger {master_name buffer} {
    if {[string match BUF* $master_name]} {
        return $buffer
    }
    if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> base size f vt]} {
        return ""
    }
    if {$base eq "INV"} {
        set candidate INVx8_$vt
    } elseif {$size eq "1"} {
        set candidate ${base}x2_$vt
    } else {
        return ""
    }
    if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
        return ""
    }
    return $candidate
}

# Banks with their halos, in database units
set ::long_net_blocks {}
set long_net_halo [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::long_net_blocks [list [expr {[$box xMin] - $long_net_halo}] [expr {[$box yMin] - $long_net_halo}] \
                                     [expr {[$box xMax] + $long_net_halo}] [expr {[$box yMax] + $long_net_halo}]]
    }
}

# The point nearest halfway from (x0, y0) to (x1, y1) that no bank covers,
# in microns, or an empty list
proc long_net_spot {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75} {
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        set free 1
        foreach block $::long_net_blocks {
            lassign $block bx0 by0 bx1 by1
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    return {}
}

# Nets on the paths below the margin: wire delay from the driver's pin to
# each load on a path, the worst kept
set long_nets [dict create]
set long_paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $long_net_margin]
foreach path_end $long_paths {
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "input" && $previous ne ""
            && [get_property $previous direction] eq "output"} {
            set wire_ps [expr {($arrival - $previous_arrival)}]
            set net [get_nets -of_objects $pin]
            set name [get_full_name $net]
            if {$wire_ps > $long_net_ps} {
                set load [get_full_name $pin]
                if {![dict exists $long_nets $name]} {
                    dict set long_nets $name [dict create wire $wire_ps driver [get_full_name $previous] loads {}]
                }
                set entry [dict get $long_nets $name]
                if {$load ni [dict get $entry loads]} {
                    dict lappend entry loads $load
                }
                dict set entry wire [expr {max([dict get $entry wire], $wire_ps)}]
                dict set long_nets $name $entry
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
}

# The worst wires first, up to the limit
set order {}
dict for {name entry} $long_nets {
    lappend order [list [dict get $entry wire] $name]
}
set order [lrange [lsort -real -decreasing -index 0 $order] 0 [expr {$long_net_max - 1}]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set resized  0
set repeated 0
set count    0
foreach item $order {
    lassign $item wire_ps name
    set entry  [dict get $long_nets $name]
    set driver [dict get $entry driver]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found dx dy

    # Critical loads and their centre
    set load_pins {}
    set sx 0.0
    set sy 0.0
    foreach load [dict get $entry loads] {
        set pin [get_pins $load]
        lappend load_pins $pin
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
    }
    set cx [expr {$sx / [llength $load_pins]}]
    set cy [expr {$sy / [llength $load_pins]}]
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]

    # Strong driver
    set master [[$driver_inst getMaster] getName]
    set stronger [long_net_stronger $master $long_net_buffer]
    if {$stronger ne "" && $stronger ne $master && ![string match ICG* $master]
        && ![[$driver_inst getMaster] isSequential]} {
        $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
        incr resized
        set action "driver $master to $stronger"
    } else {
        set action "driver $master kept"
    }

    # Repeater on the line to the critical loads, as near halfway as the
    # banks and their halos allow
    set spot ""
    if {$distance > $long_net_um} {
        set spot [long_net_spot $dx $dy $cx $cy]
    }
    if {$spot ne ""} {
        incr count
        lassign $spot mid_x mid_y
        insert_buffer -buffer_cell $long_net_buffer -load_pins $load_pins -location [list $mid_x $mid_y] \
            -buffer_name eco${long_net_round}_long_$count -net_name eco${long_net_round}_long_${count}_net
        incr repeated
        append action [format ", repeater at (%.1f, %.1f)" $mid_x $mid_y]
    }
    utl::info FLW 901 [format "long net %s: %.1f ps of wire to %d critical loads %.1f um away; %s" \
        $name $wire_ps [llength $load_pins] $distance $action]
}
utl::info FLW 902 "long nets: $resized drivers resized, $repeated repeaters, from [dict size $long_nets] nets over $long_net_ps ps on paths below $long_net_margin ps"
