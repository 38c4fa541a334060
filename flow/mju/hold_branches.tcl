# =============================================================================
# hold_branches.tcl - hold delay on branches with setup room
# =============================================================================

# The stock hold repair puts its buffers on the first net of a path that has
# setup slack for them at the time. On K29 that was the tail of the merge's
# selection into u_output.merged, which had 60 ps at the tree stage and lost
# it to routing, so three hold buffers (about 90 ps at SS) ended on its worst
# setup paths. Here each hold path is walked back from its endpoint, along
# the input with the least hold slack, to the first net whose load keeps
# setup_margin of setup slack after the buffer. A branch that joins the path
# after the worst setup paths have left it then takes the delay.

set ::hold_branches_buffer    BUFx2_ASAP7_75t_R
set ::hold_branches_delay_ps  25.0
set ::hold_branches_steps_max 12
set ::hold_branches_count     0

proc hold_branches_slack {pin min_max} {
    set value [get_property $pin [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
    if {$value eq "INF" || $value eq ""} {
        return 1e9
    }
    return $value
}

# The driver of a load pin's net, or "" at a port or an unconnected pin
proc hold_branches_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return $drivers
}

# One buffer on the hold path into endpoint, or 0 where no net has room
proc hold_branches_step {endpoint setup_margin hold_margin} {
    set hold [hold_branches_slack $endpoint min]
    set need [expr {$hold_margin - $hold}]
    set load $endpoint
    for {set step 0} {$step < $::hold_branches_steps_max} {incr step} {
        set driver [hold_branches_driver $load]
        if {$driver eq ""} {
            return 0
        }
        set setup [hold_branches_slack $load max]
        if {$setup - $setup_margin >= $need + $::hold_branches_delay_ps} {
            set net [get_nets -of_objects $driver]
            set loads {}
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                if {[hold_branches_slack $pin min] < $hold_margin
                    && [hold_branches_slack $pin max] - $setup_margin >= $need + $::hold_branches_delay_ps} {
                    lappend loads $pin
                }
            }
            set cell [get_cells -of_objects $driver]
            lassign [[sta::sta_to_db_inst $cell] getLocation] dx dy
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            incr ::hold_branches_count
            insert_buffer -buffer_cell $::hold_branches_buffer -load_pins $loads \
                -location [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]] \
                -buffer_name hold_branch_$::hold_branches_count -net_name hold_branch_${::hold_branches_count}_net
            return 1
        }

        # Back along the input with the least hold slack
        set cell [get_cells -of_objects $driver]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            return 0
        }
        set worst ""
        set worst_hold 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set slack [hold_branches_slack $pin min]
            if {$slack < $worst_hold} {
                set worst_hold $slack
                set worst $pin
            }
        }
        if {$worst eq ""} {
            return 0
        }
        set load $worst
    }
    return 0
}

proc hold_branches_run {setup_margin hold_margin {rounds 4}} {
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        set count 0
        foreach name $endpoints {
            set pin [sta::find_pin $name]
            if {$pin eq "" || $pin eq "NULL"} {
                continue
            }
            if {[hold_branches_slack $pin min] >= $hold_margin} {
                continue
            }
            incr count [hold_branches_step $pin $setup_margin $hold_margin]
        }
        incr total $count
        utl::info FLW 960 [format "hold branches: round %d, %d endpoints under %.1f ps, %d buffers" \
            $round [llength $endpoints] $hold_margin $count]
        if {$count == 0} {
            break
        }
    }
    return $total
}
