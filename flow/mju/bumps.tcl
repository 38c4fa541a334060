# =============================================================================
# bumps.tcl - M9 feed points under the modelled bumps
# =============================================================================

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------

# Each rail has a bump on every other one of its M9 straps, 48 um apart, and
# the VSS bumps sit between the VDD ones. Rows are 48 um apart too. A bump's
# 16 um pad feeds the strap under it at three points along the pad.
#   setting        value (um)
set row_pitch      48.0
set first_row      30.0
set pad_step        6.0

proc strap_centres {block net_name layer_name} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $centres]
}

set height [expr {[$die dy] / double($dbu)}]

set output [open $::env(BUMPS_FILE) w]
puts $output "# ============================================================================="
puts $output "# [file tail $::env(BUMPS_FILE)] - M9 feed points, written by flow/mju/bumps.tcl"
puts $output "# ============================================================================="
puts $output ""
puts $output "\[power\]"

foreach {net first} {VDD 0 VSS 1} {
    set straps [strap_centres $block $net M9]
    if {[llength $straps] < 2} {
        error "bumps: $net has no M9 straps"
    }
    set points {}
    foreach centre [lrange $straps $first end] {
        if {[incr index($net)] % 2 == 0} {
            continue
        }
        for {set y $first_row} {$y < $height} {set y [expr {$y + $row_pitch}]} {
            foreach step [list -$pad_step 0.0 $pad_step] {
                lappend points [format {["M9", %.3f, %.3f]} \
                                    [expr {$centre / double($dbu)}] [expr {$y + $step}]]
            }
        }
    }
    puts $output "sources.$net = \["
    puts $output "    [join $points ",\n    "],"
    puts $output "\]"
}
close $output
