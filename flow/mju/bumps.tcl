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

# Each rail has a bump every 48 um along a row, and the rails alternate
# along each row and from row to row, so that every 24 um column holds both.
# Rows are 48 um apart. With VSS columns only between the VDD ones, the
# die's east 42 um had no VSS bump, and the register files there read 2.65%
# of VSS drop (S13). A bump's 16 um pad feeds every strap of its rail that
# it covers, at three points along the pad.
#   setting        value (um)
set bump_pitch     48.0
set row_pitch      48.0
set first_row      30.0
set pad_width      16.0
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

#   rail  first column from the rail's first strap on even rows (um)
foreach {net skip} {VDD 0.0 VSS 24.0} {
    set straps [strap_centres $block $net M9]
    if {[llength $straps] < 2} {
        error "bumps: $net has no M9 straps"
    }
    set points {}
    set last [lindex $straps end]
    set row 0
    for {set y $first_row} {$y < $height} {set y [expr {$y + $row_pitch}]} {
        set shift [expr {fmod($skip + ($row % 2) * $bump_pitch / 2.0, $bump_pitch)}]
        incr row
        for {set column [expr {[lindex $straps 0] + $shift * $dbu}]} {$column <= $last} \
                {set column [expr {$column + $bump_pitch * $dbu}]} {
            set nearest [lindex [lsort -real -index 0 [lmap centre $straps {list [expr {abs($centre - $column)}] $centre}]] 0 1]
            foreach centre $straps {
                if {abs($centre - $nearest) > $pad_width * $dbu / 2.0} {
                    continue
                }
                foreach step [list -$pad_step 0.0 $pad_step] {
                    lappend points [format {["M9", %.3f, %.3f]} \
                                        [expr {$centre / double($dbu)}] [expr {$y + $step}]]
                }
            }
        }
    }
    puts $output "sources.$net = \["
    puts $output "    [join $points ",\n    "],"
    puts $output "\]"
}
close $output
