# =============================================================================
# clock_balance.tcl - top register clock against partition insertion delay
# =============================================================================

# Earliest and latest clock tree path of a partition's clock pin in ps, read
# from its view of one corner
proc partition_tree_delays {master pin corner} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[file tail $library] ne "${master}_$corner.lib"} {
            continue
        }
        set stream [open $library]
        set text [read $stream]
        close $stream
        set start [string first "pin(\"$pin\")" $text]
        set delays {}
        foreach kind {min max} {
            set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
            regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value
            lappend delays $value
        }
        return $delays
    }
    error "clock_balance: no view of $master for corner $corner"
}

# Per partition instance and corner: the pin's arrival, the mean arrival of
# the partition's registers and its offset from the top's register mean
proc report_partition_balance {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets {}
    puts [format "%-12s %-7s %9s %9s %9s %9s" instance corner pin_ps inside_ps top_ps offset_ps]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match fake* [$master getName]]} {
            continue
        }
        set iterm [$inst findITerm $clock]
        set pin [sta::find_pin [$inst getName]/$clock]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {corner seconds} [dict get $arrivals $name] {
            lassign [partition_tree_delays [$master getName] $clock $corner] early late
            set at_pin [expr {$seconds * 1e12}]
            set inside [expr {$at_pin + ($early + $late) / 2.0}]
            set top [expr {[dict get $means $corner] * 1e12}]
            set offset [expr {$inside - $top}]
            dict lappend offsets $corner $offset
            puts [format "%-12s %-7s %9.1f %9.1f %9.1f %9.1f" \
                      [$inst getName] $corner $at_pin $inside $top $offset]
        }
    }
    return $offsets
}

# -----------------------------------------------------------------------------
# Delay lines
# -----------------------------------------------------------------------------

# A BUFx2 stage takes about 20 ps at SS and 9 ps at FF, so 14.5 ps on the
# mean of the two corners.
set ::delay_cell     BUFx2_ASAP7_75t_L
set ::delay_stage_ps 14.5

# Move the given pins of a clock net behind a chain of buffers placed at one
# location. The chain's output net takes the line's name.
proc build_delay_line {line source iterms location stages} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block $line]
    $output setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }

    set master [[ord::get_db] findMaster $::delay_cell]
    set input  $source
    for {set stage 0} {$stage < $stages} {incr stage} {
        set inst [odb::dbInst_create $block $master ${line}_delay_$stage]
        [$inst findITerm A] connect $input
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        if {$stage == $stages - 1} {
            [$inst findITerm Y] connect $output
        } else {
            set input [odb::dbNet_create $block ${line}_delay_net_$stage]
            $input setSigType CLOCK
            [$inst findITerm Y] connect $input
        }
    }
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

# Lengthen or shorten a delay line at its output end, keeping one stage
proc trim_delay_line {line change} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::delay_cell]
    set output [$block findNet $line]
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
        $inst setLocation {*}[$last getLocation]
        $inst setPlacementStatus PLACED
    }
    for {} {$change < 0 && [llength [delay_stages $line]] > 1} {incr change} {
        set last  [lindex [delay_stages $line] end]
        set input [[$last findITerm A] getNet]
        odb::dbInst_destroy $last
        set before [lindex [delay_stages $line] end]
        [$before findITerm Y] disconnect
        [$before findITerm Y] connect $output
        odb::dbNet_destroy $input
    }
}

# Move the balance by a number of stages: a positive count delays the top's
# registers, a negative one the partitions. The other line is shortened
# first.
proc shift_balance {clock count} {
    set top        ${clock}_top
    set partitions ${clock}_partitions
    if {$count > 0} {
        set shorter [expr {min($count, [llength [delay_stages $partitions]] - 1)}]
        trim_delay_line $partitions -$shorter
        trim_delay_line $top [expr {$count - $shorter}]
    } elseif {$count < 0} {
        set shorter [expr {min(-$count, [llength [delay_stages $top]] - 1)}]
        trim_delay_line $top -$shorter
        trim_delay_line $partitions [expr {-$count - $shorter}]
    }
}

# Mean offset of the partitions' registers from the top's at one corner
proc mean_offset {offsets corner} {
    set values [dict get $offsets $corner]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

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
