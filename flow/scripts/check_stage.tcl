# =============================================================================
# check_stage.tcl - constraints, macros and supplies after global placement
# =============================================================================

# Sign-off view of the constraints, with scan_en held low
unset -nocomplain ::env(SCAN_EN_FREE)

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DB_FILE)

set block [ord::get_db_block]
set misses 0
proc miss {message} {
    global misses
    puts "FAIL $message"
    incr misses
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Placement must have run on the project's constraints, not on a copy written
# by the tool.
proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
if {[file_text $::env(RESULTS_DIR)/2_floorplan.sdc] eq [file_text $::env(CHECK_SDC)]} {
    puts "PASS placement ran on $::env(CHECK_SDC)"
} else {
    miss "placement ran on constraints other than $::env(CHECK_SDC)"
}

# Every name in the constraints must match an object.
with_output_to_variable sdc_messages {
    read_sdc $::env(CHECK_SDC)
}
puts $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*not found} $sdc_messages]
if {$unmatched} {
    miss "$unmatched names in $::env(CHECK_SDC) match nothing"
} else {
    puts "PASS every constraint name matches"
}

# Unconstrained endpoints and unclocked registers
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock]} {
    miss "check_setup reports problems"
} else {
    puts "PASS check_setup"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        miss "$name is [$inst getOrient], but its pins need R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            miss "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "PASS checked [llength $boxes] macros"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Cells are not yet on their rows, so the grid is checked as a floorplan and
# every cell's supply pins by their nets.

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr open] <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}
if {$open} {
    miss "$open supply pins unconnected"
} else {
    puts "PASS every supply pin connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
        miss "power grid of $net: $result"
    } else {
        puts "PASS power grid of $net"
    }
}

if {$misses} {
    puts "STAGE CHECK FAILED: $misses misses"
    exit 1
}
puts "STAGE CHECK PASSED"
