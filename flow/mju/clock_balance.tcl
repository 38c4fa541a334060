# =============================================================================
# clock_balance.tcl - top clock lines against partition insertion delay
# =============================================================================

# Mean register latency of a partition's clock pin in ps, written beside its
# view of one corner
proc partition_latency {master pin corner} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[file tail $library] ne "${master}_$corner.lib"} {
            continue
        }
        set stream [open [file rootname $library].latency]
        set lines [split [string trim [read $stream]] \n]
        close $stream
        foreach line $lines {
            if {[lindex $line 0] eq $pin} {
                return [lindex $line 1]
            }
        }
        error "clock_balance: no latency of $master/$pin for corner $corner"
    }
    error "clock_balance: no view of $master for corner $corner"
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Per partition instance and corner: the pin's arrival and the mean arrival
# of the partition's registers (ps), {instance {corner {pin inside}}}
proc partition_arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fake* [$master getName]]} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/$clock]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {corner seconds} [dict get $arrivals $name] {
            set at_pin [expr {$seconds * 1e12}]
            set latency [partition_latency [$master getName] $clock $corner]
            dict set found [$inst getName] $corner [list $at_pin [expr {$at_pin + $latency}]]
        }
    }
    return $found
}

# Mean register arrival inside the matching partitions, {corner ps}
proc partition_mean {arrivals pattern} {
    set sums {}
    dict for {instance corners} $arrivals {
        if {![string match $pattern $instance]} {
            continue
        }
        dict for {corner times} $corners {
            dict lappend sums $corner [lindex $times 1]
        }
    }
    dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}

# Instance name as the timer gives it, without the escapes of the database
proc plain_name {name} {
    string map {\\ {}} $name
}

# Mean arrival of the top's registers of a clock, {corner ps}. A group is
# "all", "only NAMES" or "except NAMES", where NAMES is a dict of plain
# instance names.
proc register_mean {clock group} {
    lassign [::clock_arrival::measure $clock] name pins means
    lassign $group kind names
    set sums {}
    dict for {pin corners} $pins {
        set instance [plain_name [sta::get_full_name [$pin instance]]]
        set listed [dict exists $names $instance]
        if {($kind eq "only" && !$listed) || ($kind eq "except" && $listed)} {
            continue
        }
        dict for {corner seconds} $corners {
            dict lappend sums $corner [expr {$seconds * 1e12}]
        }
    }
    dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}

# Mean over the corners of one arrival less another
proc corner_offset {later earlier} {
    set values {}
    dict for {corner time} $later {
        lappend values [expr {$time - [dict get $earlier $corner]}]
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc report_partition_balance {clock} {
    set arrivals [partition_arrivals $clock]
    set top [register_mean $clock {all {}}]
    puts [format "%-12s %-7s %9s %9s %9s %9s" instance corner pin_ps inside_ps top_ps offset_ps]
    dict for {instance corners} $arrivals {
        dict for {corner times} $corners {
            lassign $times at_pin inside
            puts [format "%-12s %-7s %9.1f %9.1f %9.1f %9.1f" $instance $corner $at_pin $inside \
                      [dict get $top $corner] [expr {$inside - [dict get $top $corner]}]]
        }
    }
}

# -----------------------------------------------------------------------------
# Spine and delay lines
# -----------------------------------------------------------------------------

# Every stage is a clock buffer that drives tens of um of wire, as in the
# partitions' own trees, so that the spine, the lines and the partitions
# scale alike from SS to FF. A line of BUFx2 stages at one spot shrank 1.8
# times from SS to FF against 1.5 for the partitions' trees.
set ::delay_cell     BUFx8_ASAP7_75t_L
set ::delay_stage_ps 30.0

proc dbu_point {point} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $point x y
    list [expr {round($x * $scale)}] [expr {round($y * $scale)}]
}

# Evenly spaced points (um) along a path of corners, at most step apart,
# the first corner left out
proc path_points {corners step} {
    set points {}
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {max(1, int(ceil($length / $step)))}]
        for {set index 1} {$index <= $count} {incr index} {
            set share [expr {double($index) / $count}]
            lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
    }
    return $points
}

# A chain of stages at the given points (um) from a source net. The given
# pins move to the chain's output net, which takes the line's name. Stages
# added later alternate between the last two points.
proc build_delay_line {line source iterms points} {
    set block  [ord::get_db_block]
    set output [odb::dbNet_create $block $line]
    $output setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    set ::line_points($line) [lmap point $points {dbu_point $point}]
    # Fewer stages than built would leave one buffer to drive the rest of
    # the line's length, which scales with the wire and not the cells from
    # SS to FF
    set ::line_floor($line) [llength $points]

    set master [[ord::get_db] findMaster $::delay_cell]
    set input  $source
    set count  [llength $points]
    for {set stage 0} {$stage < $count} {incr stage} {
        set inst [odb::dbInst_create $block $master ${line}_delay_$stage]
        [$inst findITerm A] connect $input
        $inst setLocation {*}[lindex $::line_points($line) $stage]
        $inst setPlacementStatus PLACED
        if {$stage == $count - 1} {
            [$inst findITerm Y] connect $output
        } else {
            set input [odb::dbNet_create $block ${line}_delay_net_$stage]
            $input setSigType CLOCK
            [$inst findITerm Y] connect $input
        }
    }
    return $output
}

proc delay_stages {line} {
    set found {}
    set index 0
    while {[set inst [[ord::get_db_block] findInst ${line}_delay_$index]] ne "NULL"} {
        lappend found $inst
        incr index
    }
    return $found
}

# Lengthen or shorten a delay line at its output end, keeping the stages
# that it was built with
proc trim_delay_line {line change} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::delay_cell]
    set output [$block findNet $line]
    set far    [lindex $::line_points($line) end]
    set near   [lindex $::line_points($line) end-1]
    if {$near eq ""} {
        set near $far
    }
    for {} {$change > 0} {incr change -1} {
        set last  [lindex [delay_stages $line] end]
        set index [llength [delay_stages $line]]
        set net   [odb::dbNet_create $block ${line}_delay_net_[expr {$index - 1}]]
        $net setSigType CLOCK
        [$last findITerm Y] disconnect
        [$last findITerm Y] connect $net
        set inst [odb::dbInst_create $block $master ${line}_delay_$index]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        lassign [$last getLocation] x y
        set to_far  [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
        set to_near [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
        if {$to_far < $to_near} {
            $inst setLocation {*}$near
        } else {
            $inst setLocation {*}$far
        }
        $inst setPlacementStatus PLACED
    }
    for {} {$change < 0 && [llength [delay_stages $line]] > $::line_floor($line)} {incr change} {
        set last  [lindex [delay_stages $line] end]
        set input [[$last findITerm A] getNet]
        odb::dbInst_destroy $last
        set before [lindex [delay_stages $line] end]
        [$before findITerm Y] disconnect
        [$before findITerm Y] connect $output
        odb::dbNet_destroy $input
    }
}

# -----------------------------------------------------------------------------
# Line balance
# -----------------------------------------------------------------------------

# Each group of the top's registers, on a line of its own, is moved onto the
# slices' register mean, and the ingest's line follows the slices, on the
# mean of the corners. A line that would need fewer stages than it was
# built with holds the slice branches back by the stages that it lacks.
proc balance_lines {clock groups ingest_line branch_lines} {
    for {set round 0} {$round < 8} {incr round} {
        set arrivals [partition_arrivals $clock]
        set slices   [partition_mean $arrivals u_slice*]
        set ingest   [partition_mean $arrivals u_ingest]

        set changes {}
        set words   {}
        foreach {line group} $groups {
            set offset [corner_offset [register_mean $clock $group] $slices]
            dict set changes $line [expr {-int(round($offset / $::delay_stage_ps))}]
            lappend words [format "%s %+.1f ps at %d stages" $line $offset [llength [delay_stages $line]]]
        }
        set offset [corner_offset $ingest $slices]
        set ingest_change [expr {-int(round($offset / $::delay_stage_ps))}]
        lappend words [format "%s %+.1f ps at %d stages" $ingest_line $offset \
                           [llength [delay_stages $ingest_line]]]

        set held [expr {max(0, $::line_floor($ingest_line) - [llength [delay_stages $ingest_line]] - $ingest_change)}]
        dict for {line change} $changes {
            set held [expr {max($held, $::line_floor($line) - [llength [delay_stages $line]] - $change)}]
        }
        utl::info FLW 964 "$clock against the slices: [join $words {, }]; slices held back $held"
        if {$held == 0 && $ingest_change == 0 && [lsort -unique [dict values $changes]] eq "0"} {
            break
        }

        foreach line $branch_lines {
            trim_delay_line $line $held
        }
        dict for {line change} $changes {
            trim_delay_line $line [expr {$change + $held}]
        }
        trim_delay_line $ingest_line [expr {$ingest_change + $held}]
        estimate_parasitics -placement
    }
}

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# Clock gate ahead of a register clock pin, or "" for a free register
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The tree builder does not balance a gate's branch against the others. A
# branch whose registers lie more than the threshold after the clock's
# register mean has its gate fed from one tree level higher, and one that
# lies as far before it gets a buffer after its gate. A raise can overshoot,
# so the step is repeated.
set ::gate_threshold_ps 15.0
set ::balance_count     0

proc balance_gates {clock} {
    set block [ord::get_db_block]
    set branch_of {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gate [clock_gate_of $iterm]
        if {$gate ne ""} {
            dict set branch_of [plain_name [$inst getName]] [$gate getName]
        }
    }

    # Branch means from one pass over the clock's registers
    lassign [::clock_arrival::measure $clock] name pins means
    set sums {}
    dict for {pin corners} $pins {
        set instance [plain_name [sta::get_full_name [$pin instance]]]
        if {![dict exists $branch_of $instance]} {
            continue
        }
        dict for {corner seconds} $corners {
            dict lappend sums [dict get $branch_of $instance] $corner [expr {$seconds * 1e12}]
        }
    }
    set mean [dict map {corner seconds} $means {expr {$seconds * 1e12}}]

    set raised  0
    set delayed 0
    dict for {gate times} $sums {
        set branch {}
        foreach {corner time} $times {
            dict lappend branch $corner $time
        }
        set branch [dict map {corner values} $branch {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
        set offset [corner_offset $branch $mean]
        set inst [$block findInst $gate]
        if {$offset > $::gate_threshold_ps} {
            incr raised [raise_gate $inst]
        } elseif {$offset < -$::gate_threshold_ps} {
            delay_gate $inst
            incr delayed
        }
    }
    utl::info FLW 965 "$clock: [dict size $sums] gated branches, $raised gates raised, $delayed delayed"
    estimate_parasitics -placement
    expr {$raised + $delayed}
}

# Feed a gate from the net ahead of the tree buffer that drives its clock
proc raise_gate {gate} {
    set clock [$gate findITerm CLK]
    foreach candidate [[$clock getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set above [[$driver findITerm A] getNet]
                $clock disconnect
                $clock connect $above
                return 1
            }
        }
    }
    return 0
}

# One buffer between a gate's output and its branch
proc delay_gate {gate} {
    set block  [ord::get_db_block]
    set output [$gate findITerm GCLK]
    set branch [$output getNet]
    set name   [$gate getName]_balance_[incr ::balance_count]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $branch
    $inst setLocation {*}[$gate getLocation]
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Clock arrival at each register file clock pin against the top's mean
proc report_register_file_clocks {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    puts [format "%-40s %-7s %9s %9s" pin corner arrival_ps top_ps]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
            continue
        }
        foreach pin_name {rclk wclk} {
            set pin [sta::find_pin [$inst getName]/$pin_name]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals $name]} {
                continue
            }
            dict for {corner seconds} [dict get $arrivals $name] {
                puts [format "%-40s %-7s %9.1f %9.1f" [$inst getName]/$pin_name $corner \
                          [expr {$seconds * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
            }
        }
    }
}
