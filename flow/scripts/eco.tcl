# =============================================================================
# eco.tcl - timing repair on the routed database
# =============================================================================

# The first session reads the router's own result, so that the stage gives
# the same database each time it runs, and writes it with its parasitics. A
# repair runs in a second session on that database and those parasitics,
# because extract_parasitics drops the router's patch shapes from the
# database of its own session.
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "measure"}]
source $::env(SCRIPTS_DIR)/load.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$phase eq "repair"} {
    load_design 5_4_eco_routed.odb 5_route.sdc
} else {
    load_design 5_3_fillcell.odb 5_route.sdc
}
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics for both corners. The port budgets count from the register
# nearest the mean clock arrival, which the constraints pick when they are
# read, so they are read again once the wires are known, as sign-off reads
# them, and the parasitics after them for the loads that they set. With the
# pick made on the placement estimate, this stage read the slice's rst_n
# paths 5.3 ps better and its crd_lane outputs 7.1 ps worse than sign-off
# (D12, S8).
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    source $::env(FLOW_SDC)
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Extracted parasitics for both corners, from the one set of rules
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_parasitics $::env(RESULTS_DIR)/$name.spef
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# -----------------------------------------------------------------------------
# Parasitics of the routed wires
# -----------------------------------------------------------------------------

if {$phase ne "repair"} {
    # The loss of the patch shapes broke M2 and M3 spacing and V1 enclosure
    # rules at 9,958 places on the routed ingest, so the routed database is
    # written before the extraction.
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    lassign [extract 5_routed] setup_ps hold_ps
    utl::info FLW 961 [format "routed: setup %.1f ps, hold %.1f ps" $setup_ps $hold_ps]

    set slew_misses [sta::max_slew_violation_count]
    set cap_misses  [sta::max_capacitance_violation_count]
    utl::info FLW 975 "routed: $slew_misses slew and $cap_misses capacitance misses"
    if {$setup_ps >= $::env(ECO_SETUP_MARGIN) && $hold_ps >= $::env(ECO_HOLD_MARGIN)
        && $slew_misses == 0 && $cap_misses == 0} {
        utl::info FLW 962 "nothing to repair"
        exit
    }
    if {$::env(ECO_REPAIR) ne "1"} {
        utl::info FLW 965 "repair left out (ECO_REPAIR=$::env(ECO_REPAIR)), routed database kept"
        exit
    }
    set marker [open $::env(RESULTS_DIR)/5_4_eco.repair w]
    close $marker
    utl::info FLW 966 "repair follows in a session of its own"
    exit
}

# Each round starts from the extraction of the database that it repairs:
# the routed one first, then the result of the round before
file delete $::env(RESULTS_DIR)/5_4_eco.repair
set source_spef [expr {$round == 1 ? "5_routed.spef" : "5_eco_[expr {$round - 1}].spef"}]
read_parasitics $::env(RESULTS_DIR)/$source_spef
utl::info FLW 967 [format "repair round %d from: setup %.1f ps, hold %.1f ps" $round \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Loads over the slew limit, read from the extraction before the repair
# changes any net. On the routed ingest (D13) repair_design reported two nets
# of 75 and 99 loads in two rounds and changed nothing, and 35 of their loads
# stayed at up to 333 ps against 320. On the slice (D12, D14) one far load
# of a small net stood 66 um from its driver at 400 to 410 ps.
set slew_limit $::env(ECO_SLEW_LIMIT)
set slow_loads [dict create]
foreach net [get_nets -hierarchical *] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $slew_limit} {
            dict lappend slow_loads $net $pin
        }
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells as routed, to find the nets whose pins change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Each such group of loads gets a buffer of its own halfway from the driver
set load_buffers 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {net pins} $slow_loads {
    set name [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        set sx [expr {$sx + [lindex $location 0]}]
        set sy [expr {$sy + [lindex $location 1]}]
    }
    set count [llength $pins]
    set mid_x [expr {($x + $sx / $count) / 2.0 / $dbu}]
    set mid_y [expr {($y + $sy / $count) / 2.0 / $dbu}]
    incr load_buffers
    insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -load_pins $pins -location [list $mid_x $mid_y] \
        -buffer_name eco${round}_load_$load_buffers -net_name eco${round}_load_${load_buffers}_net
    utl::info FLW 976 [format "%s: %d loads over the slew limit behind a buffer at (%.1f, %.1f)" $name $count $mid_x $mid_y]
}
utl::info FLW 977 "$load_buffers buffers for loads over the slew limit"

# A level's own clock changes come first (ECO_CLOCK_TCL, the top's useful
# skew). They name the nets whose pins they move in ::eco_extra_nets, so that
# those nets lose their wires below.
set ::eco_extra_nets {}
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
    source $::env(ECO_CLOCK_TCL)
}

# Slew and capacitance first: the routed slice's worst paths ran through
# detoured nets driven at up to 487 ps of slew.
repair_design -verbose

# Buffer removal crashed on the routed ingest (signal 11 in
# Resizer::stitchTrees), so the repair keeps every buffer.
# From the second round on, setup is repaired without buffering: the
# rebuffering of the ingest's second rounds (D23, D28) stopped with RSZ-0074
# on a net whose tree it could not build from the session's global routes.
set buffering [expr {$round > 1 ? "-skip_buffering" : ""}]
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -repair_tns 100 -max_buffer_percent 5 -skip_buffer_removal {*}$buffering -verbose

# Cells left as they were stay locked while the new ones are legalized, and
# the new ones keep a site free on each side, so that the repair moves only
# what it adds. With every cell free, the top's legalization moved the cells
# of 2,793 nets for 12 hold buffers.
set locked {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
              && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added] > 0} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
# Where the padded cells find no room (61 of the slice's 1,380 hold buffers),
# they go without padding, and then with every cell free
if {[catch {detailed_placement} message]} {
    utl::warn FLW 970 "legalization with padding failed ($message), again without"
    if {[llength $added] > 0} {
        set_placement_padding -instances [get_cells $added] -left 0 -right 0
    }
    if {[catch {detailed_placement} message]} {
        utl::warn FLW 971 "legalization with locked cells failed ($message), again with every cell free"
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The pin shapes of a master, for telling a threshold swap from a resize
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# Every net on a new, resized or moved cell loses its wires. A threshold swap
# keeps the cell's place, size and pin shapes, so its nets keep their wires:
# rerouted through K27's crowded east column, the nets of 41 swapped cells
# came back up to three times as long (6.2 to 19.8 fF on one), and setup went
# from -50.8 to -121.0 ps after the repair.
set touched [dict create]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_x old_y
        if {[list $old_x $old_y] eq [$inst getLocation]} {
            set old [[ord::get_db] findMaster $old_master]
            if {$old ne "NULL" && [pin_shapes $old] eq [pin_shapes [$inst getMaster]]} {
                incr swapped
                continue
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $::eco_extra_nets {
    dict set touched [$net getName] $net
}
# Pins that a former attempt's router found without access point: their nets
# lose their wires too (eco_pins.sh writes the list)
set pins_file $::env(RESULTS_DIR)/5_4_eco_pins.txt
set extra 0
if {[file exists $pins_file]} {
    set stream [open $pins_file]
    foreach pin [split [string trim [read $stream]] "\n"] {
        set pin [string trim $pin]
        set cut [string last "/" $pin]
        set name [string range $pin 0 [expr {$cut - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\" ""} $name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 968 "pin $pin of the access list: no such instance"
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 969 "pin $pin of the access list: no such pin or no net"
        }
        set net [$iterm getNet]
        if {![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr extra
        }
    }
    close $stream
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 963 "[dict size $touched] nets rerouted, $extra of them for pin access; $swapped threshold swaps keep their wires"

# The slice's global route keeps its overflow, which detailed routing
# resolves. Without -allow_congestion the incremental route adds the nets
# across the congested cells and routes again up to 30 times (over 20 minutes
# on one thread on the slice), and it stopped the ingest's repair with
# GRT-0116. The route flags are set anew by each global_route call, so they
# stand here. Its maze rounds are cut to five: the ECO's nets only need
# guides that detailed routing can follow. A level may add arguments of its
# own (ECO_GRT_ARGS): the slice gives its critical nets preference here as
# in its global route stage, since the nets that the repair touches are the
# critical ones.
set eco_grt_args [expr {[info exists ::env(ECO_GRT_ARGS)] ? $::env(ECO_GRT_ARGS) : ""}]
global_route -end_incremental -allow_congestion -congestion_iterations 5 {*}$eco_grt_args
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# In a session that reads routed wires, the router stopped with DRT-1231 at
# pins that the repair had not touched (the routed ingest and top), and a
# second route in the same session stood at 417 and 41,923 violations. The
# stage then runs again with those pins' nets unrouted as well (eco.mk).
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of extraction, which drops the router's
# patches
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# New and rerouted nets had no extracted parasitics during the repair, and
# on D10 the slice's repair read +10.1 ps where its extraction read -97.0 ps.
# A round that leaves setup under its margin, a hold miss or a slew or
# capacitance miss is repaired again from the new extraction. Sign-off read
# the slice of D12 5.3 ps below this extraction after a round that ended at
# +2.6 ps, with one slew pin over that a rerouted net had left.
lassign [extract 5_eco_$round] setup_ps hold_ps
file copy -force $::env(RESULTS_DIR)/5_eco_$round.spef $::env(RESULTS_DIR)/5_eco.spef
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
utl::info FLW 964 [format "after repair round %d: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $round $setup_ps $hold_ps $slew_misses $cap_misses]
if {$setup_ps < $::env(ECO_SETUP_MARGIN) || $hold_ps < 0 || $slew_misses > 0 || $cap_misses > 0} {
    set marker [open $::env(RESULTS_DIR)/5_4_eco.repair w]
    close $marker
    utl::info FLW 974 "round $round left a miss"
}
