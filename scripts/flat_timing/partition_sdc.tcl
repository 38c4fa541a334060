# =============================================================================
# partition_sdc.tcl - partition constraints read without a design
# =============================================================================

# The SDC runs in a child interpreter whose commands only record their
# arguments. A command not listed here stops the read, so that nothing in the
# file is skipped unseen.

namespace eval partition_sdc {
    variable record

    variable ignored {
        set_driving_cell set_load set_input_transition set_max_transition
        set_max_fanout set_max_capacitance set_propagated_clock
    }
    variable queries {
        get_ports ports get_pins pins get_cells cells get_clocks clocks
        get_lib_cells lib_cells get_nets nets all_clocks clocks
        all_inputs inputs all_outputs outputs
    }
}

proc partition_sdc::read {file} {
    variable record
    variable ignored
    variable queries

    set record [dict create clocks {} uncertainty {} delays {} exceptions {} \
                    derates {} cases {} disabled {}]
    set child [interp create]
    $child eval {rename unknown {}}
    $child alias unknown partition_sdc::unsupported
    $child alias source partition_sdc::source_file $child

    foreach command $ignored {
        $child alias $command partition_sdc::ignore
    }
    foreach {command kind} $queries {
        $child alias $command partition_sdc::query $kind
    }
    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay
                     set_timing_derate set_case_analysis set_disable_timing} {
        $child alias $command partition_sdc::$command
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
        $child alias $command partition_sdc::exception $command
    }

    set status [catch {$child eval [list source $file]} message]
    interp delete $child
    if {$status} {
        error "$file: $message"
    }
    return $record
}

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

proc partition_sdc::unsupported {command args} {
    error "unsupported SDC command $command"
}

# The signoff helper sets budgets at the mean clock arrival. Read alone, that
# is the clock itself, which is what the budget table measures against.
proc partition_sdc::source_file {child file} {
    if {[file tail $file] eq "sdc.tcl" && [string match /opt/signoff/* $file]} {
        $child eval {
            proc at_mean_arrival {clock} { return [list -clock $clock] }
            proc mean_clock_arrival {args} { return 0.0 }
        }
        return
    }
    set channel [open $file]
    set text [::read $channel]
    close $channel
    $child eval $text
}

proc partition_sdc::ignore {args} {
}

# A filtered query only serves as a test that such objects exist, as in the
# partitions' guard on their scan exceptions. Its result is no object list,
# so a constraint that takes it fails.
proc partition_sdc::query {kind args} {
    set patterns {}
    set filter ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-quiet -hierarchical -hier}} {
            continue
        }
        if {$word eq "-filter"} {
            incr index
            set filter [lindex $args $index]
            continue
        }
        if {[string match -* $word]} {
            error "unsupported option $word in a $kind query"
        }
        lappend patterns {*}$word
    }
    if {$filter ne ""} {
        return [list @filtered $kind $patterns $filter]
    }
    return [list @objects $kind $patterns]
}

proc partition_sdc::objects {word} {
    if {[lindex $word 0] ne "@objects"} {
        error "'$word' is not an object query"
    }
    return [lrange $word 1 2]
}

# -----------------------------------------------------------------------------
# Clocks and delays
# -----------------------------------------------------------------------------

proc partition_sdc::create_clock {args} {
    variable record
    set name ""
    set period ""
    while {[llength $args] > 1} {
        set args [lassign $args option value]
        switch -- $option {
            -name     { set name $value }
            -period   { set period $value }
            -waveform { }
            default   { error "create_clock: unsupported option $option" }
        }
    }
    dict set record clocks $name $period
}

proc partition_sdc::set_clock_uncertainty {args} {
    variable record
    set sides {setup hold}
    set words {}
    foreach word $args {
        switch -- $word {
            -setup  { set sides setup }
            -hold   { set sides hold }
            default { lappend words $word }
        }
    }
    foreach side $sides {
        dict set record uncertainty $side [lindex $words 0]
    }
}

proc partition_sdc::set_input_delay {args} {
    delay input {*}$args
}

proc partition_sdc::set_output_delay {args} {
    delay output {*}$args
}

proc partition_sdc::delay {direction args} {
    variable record
    set clock ""
    set sides {max min}
    set add 0
    set words {}
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -clock          { set args [lassign $args clock] }
            -reference_pin  { set args [lrange $args 1 end] }
            -max            { set sides max }
            -min            { set sides min }
            -add_delay      { set add 1 }
            -rise - -fall   { }
            default         { lappend words $word }
        }
    }
    lassign $words value target
    lassign [objects $target] kind patterns
    if {$kind ne "ports"} {
        error "set_${direction}_delay on $kind"
    }
    dict lappend record delays [list $direction $clock $sides $value $add $patterns]
}

# -----------------------------------------------------------------------------
# Exceptions and modes
# -----------------------------------------------------------------------------

proc partition_sdc::exception {command args} {
    variable record
    foreach word $args {
        if {[lindex $word 0] eq "@filtered"} {
            error "$command: a filtered query names no objects here"
        }
    }
    dict lappend record exceptions [list $command $args]
}

proc partition_sdc::set_timing_derate {args} {
    variable record
    dict lappend record derates $args
}

proc partition_sdc::set_case_analysis {value target} {
    variable record
    dict lappend record cases [list $value [objects $target]]
}

proc partition_sdc::set_disable_timing {args} {
    variable record
    dict lappend record disabled $args
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Bus bits in a pattern are literal, as in get_ports
proc partition_sdc::matches {pattern name} {
    if {$pattern eq $name} {
        return 1
    }
    return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

# {clock value} pairs of one port on one side, the last setting that has no
# -add_delay replacing those before it
proc partition_sdc::port_budget {record direction side port} {
    set found {}
    foreach delay [dict get $record delays] {
        lassign $delay kind clock sides value add patterns
        if {$kind ne $direction || $side ni $sides} {
            continue
        }
        foreach pattern $patterns {
            if {[matches $pattern $port]} {
                if {!$add} {
                    set found {}
                }
                lappend found [list $clock $value]
                break
            }
        }
    }
    return $found
}
