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

# Derates as one comparable key: sorted flags, factor and lib cell names.
# The partitions' records carry patterns, the top's SDC carries objects.
proc derate_key {words} {
    set flags {}
    set factor ""
    set names {}
    foreach word $words {
        if {[string match -* $word]} {
            lappend flags $word
        } elseif {[string is double -strict $word]} {
            set factor [format %.4f $word]
        } elseif {[lindex $word 0] eq "@objects"} {
            foreach cell [get_lib_cells -quiet [lindex $word 2]] {
                lappend names [$cell name]
            }
        } else {
            foreach cell $word {
                lappend names [$cell name]
            }
        }
    }
    return [list [lsort $flags] $factor [lsort -unique $names]]
}

# The SDC picks its budget reference among registers after the tree, so the
# flag is set before it is read
unset -nocomplain ::env(SCAN_EN_FREE)
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}

# The top's constraints are the only ones read. Their derates are recorded
# on the way, to be held against the partitions' own below.
set top_derates {}
rename set_timing_derate flat_set_timing_derate
proc set_timing_derate {args} {
    global top_derates
    lappend top_derates [derate_key $args]
    uplevel 1 [list flat_set_timing_derate {*}$args]
}
read_sdc $top_sdc
rename set_timing_derate {}
rename flat_set_timing_derate set_timing_derate

if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
result [expr {$clocks eq "propagated"}] clocks "$clocks clocks"

# Each partition's own constraints, read without a design, give its budgets
# and the exceptions, cases and derates that must hold flat
set partition_sdcs [dict create]
dict for {instance level} $instances {
    if {![dict exists $partition_sdcs $level]} {
        set sdc [lindex $levels [expr {[lsearch -exact $levels $level] + 2}]]
        dict set partition_sdcs $level [partition_sdc::read $sdc]
    }
}

# -----------------------------------------------------------------------------
# Partition constraints
# -----------------------------------------------------------------------------

# A partition's objects under each of its instances. A partition port is a
# hierarchical pin here.
proc flat_objects {names object} {
    lassign $object tag kind patterns
    if {$tag ne "@objects"} {
        error "'$object' is not an object query"
    }
    set paths {}
    foreach name $names {
        foreach pattern $patterns {
            lappend paths $name/$pattern
        }
    }
    switch -- $kind {
        ports     { return [get_pins -quiet $paths] }
        pins      { return [get_pins -quiet $paths] }
        cells     { return [get_cells -quiet $paths] }
        clocks    { return [get_clocks -quiet $patterns] }
        default   { error "no flat form of $kind objects" }
    }
}

proc describe {words} {
    set text {}
    foreach word $words {
        if {[lindex $word 0] eq "@objects"} {
            lappend text "\[get_[lindex $word 1] {[lindex $word 2]}\]"
        } else {
            lappend text $word
        }
    }
    return [join $text]
}

# Leaf pins inside the instance on the net of a hierarchical pin
proc inner_loads {pin} {
    set instance [file dirname [get_full_name $pin]]
    set found {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_hierarchical] && [$other is_load]
            && [string first $instance/ [get_full_name $other]] == 0} {
            lappend found $other
        }
    }
    $connected finish
    return $found
}

# Every exception of a partition is checked on the same objects under all of
# its instances at once. A bound must hold each flat path that it names as a
# bound, and a false path must leave none on its side. A case must give the
# same value to the leaf pins behind the partition's port, and a derate must
# stand in the top's constraints with the same factor.
set checked 0
set idle 0
set unheld 0
dict for {level record} $partition_sdcs {
    set names [dict keys [dict filter $instances value $level]]

    foreach exception [dict get $record exceptions] {
        lassign $exception command original
        set label "$level [describe [list $command {*}$original]]"
        set sides {max min}
        set filters {}
        set empty 0
        set words $original
        while {[llength $words]} {
            set words [lassign $words word]
            switch -- $word {
                -setup { set sides max }
                -hold  { set sides min }
                -from - -to - -through {
                    set words [lassign $words object]
                    set objects [flat_objects $names $object]
                    if {![llength $objects]} {
                        set empty 1
                    }
                    # Paths pass through a partition port, but never start
                    # or end there
                    if {[lindex $object 1] eq "ports"} {
                        set word -through
                    }
                    lappend filters $word $objects
                }
            }
        }
        switch -- $command {
            set_max_delay  { set sides max }
            set_min_delay  { set sides min }
            set_false_path { }
            default {
                puts "FAIL partition_constraints: $label has no flat check"
                incr unheld
                continue
            }
        }
        incr checked
        if {$empty} {
            puts "FAIL partition_constraints: $label matches nothing flat"
            incr unheld
            continue
        }

        set found 0
        set wrong 0
        foreach side $sides {
            set ends [find_timing_paths -path_delay $side {*}$filters \
                          -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                incr found
                if {$command eq "set_false_path" || ![$end is_path_delay]} {
                    incr wrong
                }
            }
        }
        if {$wrong} {
            set what [expr {$command eq "set_false_path" ? "still timed" : "not bounded"}]
            puts "FAIL partition_constraints: $label, $wrong of $found flat path ends $what"
            incr unheld
        } elseif {!$found && $command ne "set_false_path"} {
            puts "NOTE partition_constraints: $label names no flat path"
            incr idle
        }
    }

    foreach case [dict get $record cases] {
        lassign $case value object
        incr checked
        set loads {}
        foreach pin [flat_objects $names [linsert $object 0 @objects]] {
            if {[$pin is_hierarchical]} {
                lappend loads {*}[inner_loads $pin]
            } else {
                lappend loads $pin
            }
        }
        set other 0
        foreach pin $loads {
            if {[sta::pin_sim_logic_value $pin] ne $value} {
                incr other
            }
        }
        if {![llength $loads] || $other} {
            puts "FAIL partition_constraints: $level set_case_analysis $value [lindex $object 1],\
                  $other of [llength $loads] flat pins at another value"
            incr unheld
        }
    }

    foreach derate [dict get $record derates] {
        incr checked
        lassign [derate_key $derate] flags factor cells
        set held 0
        foreach top $top_derates {
            lassign $top top_flags top_factor top_cells
            if {$top_flags ne $flags || $top_factor != $factor} {
                continue
            }
            if {![llength $cells]} {
                set held [expr {$held || ![llength $top_cells]}]
                continue
            }
            set covered 1
            foreach cell $cells {
                if {$cell ni $top_cells} {
                    set covered 0
                }
            }
            set held [expr {$held || $covered}]
        }
        if {!$held} {
            puts "FAIL partition_constraints: $level [describe [list set_timing_derate {*}$derate]] is not in the top's constraints"
            incr unheld
        }
    }

    if {[llength [dict get $record disabled]]} {
        puts "FAIL partition_constraints: $level disables timing arcs, which the flat run does not check"
        incr unheld
    }
}
if {!$unheld} {
    result 1 partition_constraints \
        "$checked exceptions, cases and derates of the partitions hold under the top's constraints ($idle bounds name no flat path)"
}
incr misses $unheld

# -----------------------------------------------------------------------------
# Scan exclusion
# -----------------------------------------------------------------------------

# In function the scan ports are false paths for setup. That is true while
# every flop that scan_in reaches takes it on a scan input that case analysis
# deselects, and every scan_out is driven by a register through buffers
# alone, so that shift times the same path.
if {$mode eq "func"} {
    set scan_inputs [get_ports -quiet {scan_in[*]}]
    set scan_outputs [get_ports -quiet {scan_out[*]}]
    set selected {}
    set ends [get_fanout -from $scan_inputs -endpoints_only -flat -trace_arcs all]
    foreach pin $ends {
        set enable [[$pin instance] find_pin SE]
        if {[get_property $pin lib_pin_name] ne "SI" || $enable eq "NULL"
            || [sta::pin_sim_logic_value $enable] ne "0"} {
            lappend selected [get_full_name $pin]
        }
    }

    set starts [get_fanin -to $scan_outputs -startpoints_only -flat -trace_arcs all]
    set registers [lmap pin $starts {get_full_name [$pin instance]}]
    set logic {}
    foreach pin $starts {
        if {[$pin is_top_level_port]} {
            lappend logic [get_full_name $pin]
        }
    }
    foreach cell [get_fanin -to $scan_outputs -flat -only_cells -trace_arcs all] {
        set master [$cell liberty_cell]
        if {$master eq "NULL" || [get_full_name $cell] in $registers} {
            continue
        }
        if {![$master is_buffer] && ![$master is_inverter]} {
            lappend logic [get_full_name $cell]
        }
    }

    set listing [open $out/scan_exclusion.txt w]
    puts $listing "scan inputs not deselected:\n  [join $selected "\n  "]"
    puts $listing "logic ahead of scan_out:\n  [join $logic "\n  "]"
    close $listing
    result [expr {[llength $scan_inputs] && [llength $scan_outputs] && [llength $ends] && ![llength $selected] && ![llength $logic]}] \
        scan_exclusion "[llength $ends] flop inputs behind [llength $scan_inputs] scan_in ports, [llength $selected] not a scan input held off;\
                        [llength $scan_outputs] scan_out ports from [llength $registers] registers, [llength $logic] other cells ahead (scan_exclusion.txt)"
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

# Slack means little while endpoints go untimed, such as registers behind a
# clock gate that passes no edge
check_setup -verbose > $out/check_setup.rpt
set listing [open $out/check_setup.rpt]
set warnings [regexp -all -inline -line {^Warning: .*$} [read $listing]]
close $listing
result [expr {[llength $warnings] == 0}] constrained \
    [expr {[llength $warnings] ? [join $warnings "; "] : "check_setup clean"}]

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

# The budgets themselves count from one register's arrival as this
# session's timer derates it: at_mean_arrival gives each level's port delays
# a reference pin near its register mean, whose late arrival launches the
# input delays and whose early arrival captures the output delays at setup,
# and the other way round at hold. The budget figures therefore take the
# partition's mean of the same side (late_latency, early_latency): midway
# means put the 5% derate of a 700 ps latency, about 35 ps at SS, on one
# side of a boundary only (F6 read the ingest's stream inputs 35 ps late at
# SS and 21 ps early at FF against their budgets for that reason alone).
set latency {}
set late_latency {}
set early_latency {}
if {$clocks eq "propagated"} {
    dict for {clock pins} [::clock_arrival::latencies {fakeram_256x128 fakeregfile_128x64}] {
        dict for {pin corners} $pins {
            set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
            set register [get_full_name [$pin instance]]
            dict set latency $clock $register $time
            foreach {name property} {late_latency arrival_max_rise early_latency arrival_min_rise} {
                set value [get_property $pin $property]
                if {![string is double -strict $value]} {
                    error "flat timing: no $property at [get_full_name $pin]"
                }
                dict set $name $clock $register $value
            }
        }
    }
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean(clock,level) for every partition instance and for the whole unit,
# midway; late_mean and early_mean likewise from the derated arrivals
foreach {table source} {mean latency late_mean late_latency early_mean early_latency} {
    dict for {clock registers} [set $source] {
        set ${table}($clock,unit) [mean [dict values $registers]]
        set grouped {}
        dict for {register time} $registers {
            dict lappend grouped [owner $register] $time
        }
        dict for {level times} $grouped {
            set ${table}($clock,$level) [mean $times]
        }
    }
}
foreach key [lsort [array names mean]] {
    puts [format "clock arrival mean %s: midway %.1f ps, late %.1f ps, early %.1f ps" $key \
              $mean($key) [expr {[info exists late_mean($key)] ? $late_mean($key) : 0.0}] \
              [expr {[info exists early_mean($key)] ? $early_mean($key) : 0.0}]]
    if {[info exists late_mean($key)]
        && ($late_mean($key) < $mean($key) - 1.0 || $early_mean($key) > $mean($key) + 1.0)} {
        error "flat timing: derated means of $key do not bracket the midway mean"
    }
}
proc mean_arrival {clock level {table mean}} {
    upvar #0 $table means
    if {[info exists means($clock,$level)]} {
        return $means($clock,$level)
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

# A false path of the partition's own constraints on the port and side
proc excluded {record port side} {
    foreach exception [dict get $record exceptions] {
        lassign $exception command words
        if {$command ne "set_false_path"} {
            continue
        }
        if {("-setup" in $words && $side ne "max") || ("-hold" in $words && $side ne "min")} {
            continue
        }
        foreach word $words {
            if {[lindex $word 0] ne "@objects" || [lindex $word 1] ne "ports"} {
                continue
            }
            foreach pattern [lindex $word 2] {
                if {[partition_sdc::matches $pattern $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc port_group {port} {
    regsub {\[\d+\]$} $port {} group
    return $group
}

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
            if {[excluded $record $port $side]} {
                lappend untimed "$instance/$port: false path for $kind in this mode"
            } else {
                lappend untimed "$instance/$port: [untimed_reason $instance $pin $direction]"
            }
            continue
        }
        foreach budget $budgets {
            lassign $budget clock value
            # The reference's side: late for launches (inputs at setup,
            # outputs at hold), early for captures
            set launch_side [expr {($direction eq "input") == ($side eq "max")}]
            set latency_mean [mean_arrival $clock $instance [expr {$launch_side ? "late_mean" : "early_mean"}]]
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
