# =============================================================================
# report_place.tcl - timing, utilization and threshold mix after placement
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
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout cap slew} -digits 1 > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $out/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $out/hold_slow.rpt

set setup_wns [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_wns  [worst_slack -corner fast -min]

# Failing setup endpoints by block or bus, without bit indices
set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    regsub -all {\[\d+\]} [lindex [split $name /] 0] {} name
    regsub {\$.*} $name {} name
    dict incr failing [join [lrange [split $name .] 0 1] .]
}

# -----------------------------------------------------------------------------
# Area and thresholds
# -----------------------------------------------------------------------------

set cells 0
set flops 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDFH* $name]} {
        incr flops
    }
}

set summary [open $out/summary.txt w]
puts $summary "design        [$block getName]"
puts $summary "database      $::env(DB_FILE)"
puts $summary [format "setup WNS     %.1f ps (slow)" $setup_wns]
puts $summary [format "setup TNS     %.1f ps (slow)" $setup_tns]
puts $summary [format "hold WNS      %.1f ps (fast, ideal clocks)" $hold_wns]
puts $summary "cells         $cells ($flops scan flops)"
puts $summary [format "cell area     %.1f um2" $cell_area]
puts $summary [format "SLVT share    %.1f%% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
puts $summary "failing setup endpoints by block:"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $failing] {
    puts $summary [format "  %-40s %d" $group $count]
}
close $summary

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

# Boxes by kind for klayout to draw, since the platform's LEF macros carry no
# geometry of their own there
set listing [open $out/placement.txt w]
set die [$block getDieArea]
puts $listing "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[regexp {^(SDFH|DLL|ICG)} $name]} {
        set kind flop
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    puts $listing "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set halo [ord::microns_to_dbu 0.4]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $listing "pin [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]"
    }
}
close $listing

set width [expr {[$die dx] > [$die dy] ? 900 : 300}]
exec klayout -zz -rd boxes=$out/placement.txt -rd png=$out/placed.png -rd width=$width \
    -r $::env(FLOW_SCRIPTS)/layout_image.py
