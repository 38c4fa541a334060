# =============================================================================
# check_floorplan.tcl - placed design against the floorplan and scan targets
# =============================================================================

# Run in a level's flow settings (flow/scripts/openroad.sh), with DB_FILE
# naming the placed database.

read_db $::env(DB_FILE)
source $::env(FLOOR_DATA)

set block [ord::get_db_block]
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
proc physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

set core [$block getCoreArea]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------

set macros {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {max([$box xMin] - $halo_x, [$core xMin])}] \
        [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
        [expr {min([$box xMax] + $halo_x, [$core xMax])}] \
        [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
}
# Placement blockages keep cells out as halos do
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result [llength $macros] macros "[llength $macros] found"

set site [[lindex [$block getRows] 0] getSite]
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MY}}] orientation "$name is $orient"
    set box [$inst getBBox]
    set on_grid [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0 &&
                       ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
    result $on_grid grid "$name at ([um [$box xMin]], [um [$box yMin]])"
    result [$inst isFixed] fixed "$name is [$inst getPlacementStatus]"
}

# No row may reach into a macro or its halo, so that legalization keeps every
# cell out. Once the cells sit on their rows, they are checked as well.
proc overlaps {box keepouts} {
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}
set rows_inside 0
foreach row [$block getRows] {
    incr rows_inside [overlaps [$row getBBox] $keepouts]
}
result [expr {$rows_inside == 0}] keepout_rows "$rows_inside rows reach into macro halos of [um $halo_x] um"

set intruders 0
set off_grid 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
        incr off_grid
    }
    if {[overlaps $box $keepouts]} {
        incr intruders
    }
}
if {$off_grid} {
    puts "NOTE keepout_cells: $off_grid cells not yet on rows, so only the rows are judged"
} else {
    result [expr {$intruders == 0}] keepout_cells "$intruders cells inside macro halos"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Standard-cell area over the core less macros and their halos
set free [expr {double([$core dx]) * [$core dy]}]
foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set utilization [expr {100.0 * $cell_area / $free}]
set target $::env(START_UTILIZATION)
result [expr {abs($utilization - $target) <= 2.0}] utilization \
    [format "%.1f%% against a start of %s%% (within 2 points)" $utilization $target]

set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= 35.0}] slvt [format "%.1f%% of %d cells (at most 35%%)" $share $cells]

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------

set die [$block getDieArea]
proc pin_edge {box die} {
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set declared {}
foreach group $pin_groups {
    lassign $group edge layer start pitch ports
    foreach port $ports {
        dict set declared $port [list $edge $layer]
    }
}
set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} port
    if {![dict exists $declared $port]} {
        incr wrong
        puts "  $name has no side in the pin map"
        continue
    }
    lassign [dict get $declared $port] edge layer
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set found [pin_edge $box $die]
            set found_layer [[$box getTechLayer] getName]
            if {$found ne $edge || $found_layer ne $layer} {
                if {[incr wrong] <= 5} {
                    puts "  $name on $found $found_layer, declared $edge $layer"
                }
            }
        }
    }
    incr checked
}
result [expr {$wrong == 0}] pins "$checked pins on their declared sides and layers, $wrong misplaced"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# M7 belongs to the top, and M8 and M9 carry power only.
set layers "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
result [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] routing "signal routing on $layers"

# Every level's tree stage estimates clock wires on the layer from which its
# global route starts the clock nets. A hook takes the estimate of a hook that
# it sources, unless a later line sets its own.
proc clock_estimate {hook} {
    set estimate "no layer"
    set file [open $hook]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^source (\S+/cts_pre\.tcl)$} $line -> sourced]} {
            set estimate [clock_estimate [subst -nocommands -nobackslashes $sourced]]
        }
        regexp {^set_wire_rc -clock -layer (\S+)$} $line -> estimate
    }
    close $file
    return $estimate
}

set flow_dir [file dirname $::env(FLOW_SCRIPTS)]
set platform_file [open $::env(PLATFORM_DIR)/config.mk]
regexp -line {^export MIN_CLK_ROUTING_LAYER *\?= *(\S+)} [read $platform_file] -> platform_layer
close $platform_file
foreach level {mju_slice mju_ingest mju} {
    if {$level eq $::env(DESIGN_NAME)} {
        set layer $::env(MIN_CLK_ROUTING_LAYER)
        set hook  $::env(PRE_CTS_TCL)
    } else {
        set print {print-clock: ; @echo "$(MIN_CLK_ROUTING_LAYER)|$(PRE_CTS_TCL)"}
        set settings [exec make -s -f $flow_dir/$level/config.mk PLATFORM_DIR=$::env(PLATFORM_DIR) \
            --eval $print print-clock]
        lassign [split $settings |] layer hook
        if {$layer eq ""} {
            set layer $platform_layer
        }
    }
    set estimate [clock_estimate $hook]
    result [expr {$estimate eq $layer}] clock_routing \
        "$level routes clock nets from $layer and estimates them on $estimate ([file tail [file dirname $hook]]/[file tail $hook])"
}

set supply_pins 0
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                incr supply_pins
            }
        }
    }
}
result [expr {$supply_pins > 0}] supply_pins "$supply_pins supply pin shapes on M6"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Next chain element behind a net: a scan input, the lockup latch or a scan
# output port, reached through buffers and inverters only.
proc chain_next {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && [string match scan_lockup* [$inst getName]]} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set other_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDFL|ASYNC)} [[$inst getMaster] getName]]} {
        incr other_flops
    }
}
result [expr {$other_flops == 0}] scan_flops "$scan_flops scan flops, $other_flops flops without scan"

set chains 0
set lengths {}
set chained 0
for {set k 0} {$k < 4} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set end "a fork or an open end after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {$kind eq "flop"} {
            incr length
            set net [[$item findITerm QN] getNet]
        } else {
            set net [[$item findITerm Q] getNet]
        }
        if {$length > $scan_flops} {
            set end "a loop"
            break
        }
    }
    set ok [expr {$end eq "scan_out\[$k\]" && $length > 0}]
    result $ok chain_$k "scan_in\[$k\] reaches $end through $length flops"
    if {$ok} {
        incr chains
        incr chained $length
        lappend lengths $length
    }
}
result [expr {$chains == 4}] chains "$chains of 4 chains complete"
result [expr {$chained == $scan_flops}] chain_cover "$chained of $scan_flops scan flops in chains"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= 4}] chain_balance "lengths [join $lengths {, }]"
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
