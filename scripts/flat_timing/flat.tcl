# =============================================================================
# flat.tcl - assembled unit timed flat in one mode and corner
# =============================================================================

source [file join [file dirname [info script]] partition_sdc.tcl]

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set out    $::env(FLAT_REPORTS)
file mkdir $out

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

proc finish {} {
    global misses
    if {$misses} {
        puts "FLAT TIMING FAILED: $misses misses"
        exit 1
    }
    puts "FLAT TIMING PASSED"
    exit 0
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

#   level        folder               partition constraints
set levels [list \
    mju          $::env(FLAT_TOP)     "" \
    mju_slice    $::env(FLAT_SLICE)   $::env(FLAT_SLICE_SDC) \
    mju_ingest   $::env(FLAT_INGEST)  $::env(FLAT_INGEST_SDC)]

# Sign-off names its extractions by corner: SS.spef and FF.spef
set spef_name [dict get {slow SS fast FF} $corner]
set missing {}
foreach {level folder sdc} $levels {
    set netlist($level) $folder/layout/final.v
    set spef($level)    $folder/parasitics/$spef_name.spef
    foreach file [list $netlist($level) $spef($level) $sdc] {
        if {$file ne "" && ![file readable $file]} {
            lappend missing $file
        }
    }
}
set top_sdc $::env(FLAT_TOP_SDC)
foreach file [concat $top_sdc $::env(FLAT_LIBRARIES)] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
result [expr {[llength $missing] == 0}] inputs \
    [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists, $corner parasitics and constraints found"}]
if {[llength $missing]} {
    finish
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBRARIES) {
    read_liberty $library
}

foreach {level folder sdc} $levels {
    read_verilog $netlist($level)
}
link_design mju

# Physical-only cells have no timing view. Any other cell without one would
# leave a hole in the paths
set black_boxes {}
set leaf_cells 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaf_cells
    if {[$cell liberty_cell] ne "NULL"} {
        continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr black_boxes $master
    }
}
result [expr {[dict size $black_boxes] == 0}] link \
    [expr {[dict size $black_boxes] ? "cells without a timing view: $black_boxes" : "$leaf_cells leaf cells, every logic cell with a timing view"}]

# Partition instances by query
set instances {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in {mju_slice mju_ingest}} {
        dict set instances [get_full_name $cell] $master
    }
}
set slices [llength [lsearch -all [dict values $instances] mju_slice]]
set ingests [llength [lsearch -all [dict values $instances] mju_ingest]]
result [expr {$slices == 4 && $ingests == 1}] instances \
    "$slices mju_slice and $ingests mju_ingest: [join [dict keys $instances] {, }]"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

read_spef $spef(mju)
dict for {instance level} $instances {
    read_spef -path $instance $spef($level)
}

# A driver whose net has no load (the tree builder's dummy loads) has nothing
# to annotate, so only loaded drivers count
proc loaded {pin} {
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
            incr loads
        }
    }
    $connected finish
    return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set parsed [regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
                $annotation -> unannotated listing partial]
if {!$parsed} {
    result 0 parasitics "report_parasitic_annotation gave no counts: $annotation"
} else {
    set missing_loaded {}
    set unloaded 0
    foreach name [split [string trim $listing] \n] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] != 1 || [loaded $pin]} {
            lappend missing_loaded $name
        } else {
            incr unloaded
        }
    }
    result [expr {[llength $missing_loaded] == 0 && $partial == 0}] parasitics \
        "[llength $missing_loaded] loaded drivers unannotated, $partial partially annotated, $unloaded drivers without a load left out"
    set listing [open $out/unannotated.txt w]
    puts $listing $annotation
    close $listing
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC picks its budget reference among registers after the tree, so the
# flag is set before it is read
unset -nocomplain ::env(SCAN_EN_FREE)
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $top_sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
result [expr {$clocks eq "propagated"}] clocks "$clocks clocks"

# Each partition's own exceptions, case analysis and macro derates apply
# under its instance path, since the top's constraints see only its own
# cells. Global derates are the top's.
proc flat_objects {instance object} {
    lassign $object tag kind patterns
    set paths [lmap pattern $patterns {string cat $instance / $pattern}]
    switch -- $kind {
        ports     { return [get_pins -quiet $paths] }
        pins      { return [get_pins -quiet $paths] }
        cells     { return [get_cells -quiet $paths] }
        clocks    { return [get_clocks $patterns] }
        lib_cells { return [get_lib_cells -quiet $patterns] }
        default   { error "no flat form of $kind objects" }
    }
}

set replayed 0
set unmatched {}
set partition_sdcs [dict create]
dict for {instance level} $instances {
    if {![dict exists $partition_sdcs $level]} {
        set sdc [lindex $levels [expr {[lsearch -exact $levels $level] + 2}]]
        dict set partition_sdcs $level [partition_sdc::read $sdc]
    }
    set record [dict get $partition_sdcs $level]

    foreach exception [dict get $record exceptions] {
        lassign $exception command original
        set words $original
        set flat {}
        set empty 0
        while {[llength $words]} {
            set words [lassign $words word]
            if {$word in {-from -to -through}} {
                set words [lassign $words object]
                # A partition port is a hierarchical pin here, which paths
                # pass through but never start or end at
                if {[lindex $object 1] eq "ports"} {
                    set word -through
                }
                set objects [flat_objects $instance $object]
                if {![llength $objects]} {
                    set empty 1
                }
                lappend flat $word $objects
            } else {
                lappend flat $word
            }
        }
        if {$empty} {
            lappend unmatched "$instance: $command $original"
            continue
        }
        $command {*}$flat
        incr replayed
    }

    foreach case [dict get $record cases] {
        lassign $case value object
        set_case_analysis $value [flat_objects $instance [linsert $object 0 @objects]]
    }
    if {[llength [dict get $record disabled]]} {
        result 0 partition_constraints "$level disables timing arcs, which the flat run does not replay"
    }
}

set derates {}
dict for {level record} $partition_sdcs {
    foreach derate [dict get $record derates] {
        set object [lindex $derate end]
        if {[lindex $object 0] eq "@objects" && $derate ni $derates} {
            lappend derates $derate
            set_timing_derate {*}[lrange $derate 0 end-1] [flat_objects "" $object]
        }
    }
}
puts "NOTE partition_constraints: $replayed exceptions and [llength $derates] macro derates replayed under their instances"
foreach line $unmatched {
    puts "NOTE partition_constraints: matches nothing flat, $line"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

result [expr {$setup_wns >= 0}] setup [format "WNS %.1f ps, TNS %.1f ps ($mode, $corner)" $setup_wns $setup_tns]
result [expr {$hold_wns >= 0}]  hold  [format "WNS %.1f ps, TNS %.1f ps ($mode, $corner)" $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/hold.rpt

check_setup -verbose > $out/check_setup.rpt

# -----------------------------------------------------------------------------
# Clock arrival at registers
# -----------------------------------------------------------------------------

# Latencies as the budgets count them, midway between early and late, with
# the macros' clock pins left out. They are taken before the boundary paths
# are found, because the arrival search frees the path objects that
# find_timing_paths returned.
proc owner {name} {
    global instances
    if {[regexp {^([^/]+)/} $name -> head] && [dict exists $instances $head]} {
        return $head
    }
    return mju
}

set latency {}
if {$clocks eq "propagated"} {
    dict for {clock pins} [::clock_arrival::latencies {fakeram_256x128 fakeregfile_128x64}] {
        dict for {pin corners} $pins {
            set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
            dict set latency $clock [get_full_name [$pin instance]] $time
        }
    }
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean(clock,level) for every partition instance and for the whole unit
dict for {clock registers} $latency {
    set mean($clock,unit) [mean [dict values $registers]]
    set grouped {}
    dict for {register time} $registers {
        dict lappend grouped [owner $register] $time
    }
    dict for {level times} $grouped {
        set mean($clock,$level) [mean $times]
    }
}
proc mean_arrival {clock level} {
    global mean
    if {[info exists mean($clock,$level)]} {
        return $mean($clock,$level)
    }
    return 0.0
}

# -----------------------------------------------------------------------------
# Boundary paths
# -----------------------------------------------------------------------------

set boundary_pins [get_pins [lmap instance [dict keys $instances] {string cat $instance /*}]]

report_checks -path_delay max -through $boundary_pins -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/boundary_setup.rpt
report_checks -path_delay min -through $boundary_pins -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out/boundary_hold.rpt

# The slow corner judges setup budgets and the fast corner hold budgets
set side [expr {$corner eq "fast" ? "min" : "max"}]
set paths [find_timing_paths -path_delay $side -through $boundary_pins \
               -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]

set boundary_slack ""
foreach path $paths {
    set slack [get_property $path slack]
    if {$boundary_slack eq "" || $slack < $boundary_slack} {
        set boundary_slack $slack
    }
}
puts [format "NOTE boundary: %d paths cross a partition boundary, worst %s slack %s ps" \
          [llength $paths] [expr {$side eq "max" ? "setup" : "hold"}] \
          [expr {$boundary_slack eq "" ? "none" : [format %.1f $boundary_slack]}]]

# -----------------------------------------------------------------------------
# Port figures
# -----------------------------------------------------------------------------

# The port of a cell pin inside a partition is the one hierarchical pin of
# that instance on its net
proc port_of {instance pin} {
    set found {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_hierarchical]} {
            set name [get_full_name $other]
            if {[string first $instance/ $name] == 0} {
                lappend found [string range $name [string length $instance/] end]
            }
        }
    }
    $connected finish
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# figure(instance,direction,port) is the worst flat figure. An input figure
# is the arrival at the first cell pin inside, and an output figure the time
# needed outside from the last cell pin inside, both from the partition's
# mean clock arrival. The wire inside the partition is charged to the
# outside, which errs on the safe side.
array unset figure
set registers {}
set unattributed {}
foreach path $paths {
    set slack   [get_property $path slack]
    set launch  [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    set start   [get_full_name [get_property $path startpoint]]
    set end     [get_full_name [get_property $path endpoint]]

    set points {}
    set started 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {$name eq $start} {
            set started 1
        }
        if {$started} {
            lappend points [list $pin $name [owner $name] [get_property $point arrival]]
        }
    }

    set previous ""
    foreach point $points {
        lassign $point pin name level arrival
        if {$previous ne "" && [lindex $previous 2] ne $level} {
            lassign $previous exit_pin exit_name exit_level exit_arrival
            if {$exit_level ne "mju"} {
                set port [port_of $exit_level $exit_pin]
                if {$port eq ""} {
                    lappend unattributed $exit_name
                } else {
                    lappend figure($exit_level,output,$port) \
                        [list $capture [expr {$exit_arrival + ($side eq "max" ? $slack : -$slack)}] $end]
                    dict set registers $exit_level [get_full_name [[get_property $path startpoint] instance]] $launch
                }
            }
            if {$level ne "mju"} {
                set port [port_of $level $pin]
                if {$port eq ""} {
                    lappend unattributed $name
                } else {
                    lappend figure($level,input,$port) [list $launch $arrival $start]
                    dict set registers $level [get_full_name [[get_property $path endpoint] instance]] $capture
                }
            }
        }
        set previous $point
    }
}
set unattributed [lsort -unique $unattributed]
result [expr {[llength $unattributed] == 0}] port_names \
    "[llength $unattributed] cell pins at a boundary whose net is no partition port"
set listing [open $out/port_names.txt w]
puts $listing [join $unattributed \n]
close $listing

# -----------------------------------------------------------------------------
# Budget table
# -----------------------------------------------------------------------------

# Why a port with a budget has no flat path
proc untimed_reason {instance pin direction} {
    set loads 0
    set ties 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_hierarchical] || [string first $instance/ [get_full_name $other]] == 0} {
            continue
        }
        if {[$other is_load]} {
            incr loads
        }
        if {[$other is_driver] && [string match TIE* [get_property [$other instance] ref_name]]} {
            incr ties
        }
    }
    $connected finish
    if {$direction eq "output" && !$loads} {
        return "unloaded at the top"
    }
    if {$direction eq "input" && $ties} {
        return "tied off at the top"
    }
    return "constant or disabled in this mode"
}

proc port_group {port} {
    regsub {\[\d+\]$} $port {} group
    return $group
}

if {$mode eq "func"} {
    set table [open $out/budgets.txt w]
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    puts $table [format "%-10s %-20s %-6s %-9s %8s %8s %8s  %-22s %s" \
                     instance port dir clock budget flat margin "worst bit" "far end"]
    set worst_margin ""
    set missed 0
    set untimed {}

    dict for {instance level} $instances {
        set record [dict get $partition_sdcs $level]
        set period      [dict get $record clocks]
        set uncertainty [dict get $record uncertainty $kind]
        set rows {}

        foreach pin [get_pins $instance/*] {
            set port [string range [get_full_name $pin] [string length $instance/] end]
            set direction [get_property $pin direction]
            if {$direction ni {input output}} {
                continue
            }
            set budgets [partition_sdc::port_budget $record $direction $side $port]
            if {![llength $budgets]} {
                continue
            }
            if {![info exists figure($instance,$direction,$port)]} {
                lappend untimed "$instance/$port: [untimed_reason $instance $pin $direction]"
                continue
            }
            foreach budget $budgets {
                lassign $budget clock value
                set latency_mean [mean_arrival $clock $instance]
                set flat ""
                set far ""
                foreach entry $figure($instance,$direction,$port) {
                    lassign $entry path_clock time other
                    if {$path_clock ne $clock} {
                        continue
                    }
                    # Input: arrival after the mean clock. Output: time still
                    # needed outside, from the required time at the pin.
                    if {$direction eq "input"} {
                        set value_flat [expr {$time - $latency_mean}]
                    } elseif {$side eq "max"} {
                        set value_flat [expr {[dict get $period $clock] + $latency_mean - $uncertainty - $time}]
                    } else {
                        set value_flat [expr {$latency_mean + $uncertainty - $time}]
                    }
                    if {$flat eq "" || ($side eq "max" ? $value_flat > $flat : $value_flat < $flat)} {
                        set flat $value_flat
                        set far $other
                    }
                }
                if {$flat eq ""} {
                    lappend untimed "$instance/$port (no $clock path)"
                    continue
                }
                set margin [expr {$side eq "max" ? $value - $flat : $flat - $value}]
                set key [list [port_group $port] $direction $clock]
                if {![dict exists $rows $key] || $margin < [lindex [dict get $rows $key] 2]} {
                    dict set rows $key [list $value $flat $margin $port $far]
                }
            }
        }

        foreach key [lsort [dict keys $rows]] {
            lassign $key group direction clock
            lassign [dict get $rows $key] value flat margin port far
            puts $table [format "%-10s %-20s %-6s %-9s %8.1f %8.1f %8.1f  %-22s %s" \
                             $instance $group [string range $direction 0 2] $clock $value $flat $margin $port $far]
            if {$worst_margin eq "" || $margin < $worst_margin} {
                set worst_margin $margin
            }
            if {$margin < 0} {
                incr missed
                puts [format "FAIL budget: %s %s %s %s budget %.1f ps, flat %.1f ps" \
                          $instance $group $direction $kind $value $flat]
                incr misses
            }
        }
    }
    close $table
    if {$worst_margin eq ""} {
        result 0 budgets "no boundary path meets a partition budget"
    } elseif {!$missed} {
        result 1 budgets [format "every port group within its %s budget, worst margin %.1f ps" $kind $worst_margin]
    }
    puts "NOTE budgets: [llength $untimed] ports with a budget but no flat $kind path (budgets.txt)"
    set listing [open $out/budgets.txt a]
    puts $listing "\nports with a budget but no flat $kind path:"
    foreach name $untimed {
        puts $listing "  $name"
    }
    close $listing
}

# -----------------------------------------------------------------------------
# Clock arrival at partition ports
# -----------------------------------------------------------------------------

set skew_limit $::env(FLAT_SKEW_LIMIT)
if {$clocks ne "propagated"} {
    result 0 port_skew "not measured, clocks are ideal"
} else {
    set listing [open $out/port_skew.txt w]
    puts $listing [format "%-10s %-9s %9s %12s %9s %10s  %s" \
                       instance clock registers "mean (ps)" "to unit" "worst" "register"]
    set worst 0.0
    dict for {instance found} $registers {
        set by_clock {}
        dict for {register clock} $found {
            if {[dict exists $latency $clock $register]} {
                dict lappend by_clock $clock $register
            }
        }
        dict for {clock names} $by_clock {
            set unit $mean($clock,unit)
            set far 0.0
            set far_name ""
            foreach name $names {
                set offset [expr {[dict get $latency $clock $name] - $unit}]
                if {abs($offset) >= abs($far)} {
                    set far $offset
                    set far_name $name
                }
            }
            puts $listing [format "%-10s %-9s %9d %12.1f %9.1f %10.1f  %s" $instance $clock \
                               [llength $names] [mean_arrival $clock $instance] \
                               [expr {[mean_arrival $clock $instance] - $unit}] $far $far_name]
            if {abs($far) > abs($worst)} {
                set worst $far
            }
            if {abs($far) > $skew_limit} {
                puts [format "FAIL port_skew: %s %s register %s is %.1f ps from the unit mean" \
                          $instance $clock $far_name $far]
                incr misses
            }
        }
    }
    close $listing
    if {abs($worst) <= $skew_limit} {
        result 1 port_skew [format "port registers within %.1f ps of the unit mean, limit %s ps" \
                                [expr {abs($worst)}] $skew_limit]
    }
}

finish
