# =============================================================================
# report_floorplan.tcl - east column utilization and channel contents and demand
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]

file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/floorplan.txt w]

# -----------------------------------------------------------------------------
# East column utilization
# -----------------------------------------------------------------------------

# The top's standard cells in the east column over the column less its
# register files and their halos. Repeaters in the channels do not count.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set column_left 0
set slices {}
set ingest ""
set stores {}
foreach instance [$block getInsts] {
    switch [[$instance getMaster] getName] {
        mju_slice {
            lappend slices [$instance getBBox]
            set column_left [expr {max($column_left, [[$instance getBBox] xMax])}]
        }
        mju_ingest         { set ingest [$instance getBBox] }
        fakeregfile_128x64 { lappend stores [$instance getBBox] }
    }
}

set column_area [expr {double([$core xMax] - $column_left) * [$core dy]}]
foreach box $stores {
    set x0 [expr {max([$box xMin] - $halo, $column_left)}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set column_area [expr {$column_area - double($x1 - $x0) * ($y1 - $y0)}]
}

set column_cells 0.0
set channel_repeaters 0
set channel_logic {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$instance getBBox]
    if {[$box xMin] >= $column_left} {
        set column_cells [expr {$column_cells + double([$master getWidth]) * [$master getHeight]}]
    } elseif {[regexp {^(BUF|INV|CKINV|HB|TIE)} [$master getName]]} {
        incr channel_repeaters
    } else {
        lappend channel_logic [$instance getName]
    }
}

puts $report [format "east column     %.2f um wide" [expr {([$core xMax] - $column_left) / double($dbu)}]]
puts $report [format "utilization     %.1f%% (%.0f um2 of cells over %.0f um2)" \
    [expr {100.0 * $column_cells / $column_area}] [expr {$column_cells / $dbu / $dbu}] \
    [expr {$column_area / $dbu / $dbu}]]
puts $report "channel cells   $channel_repeaters buffers, inverters and ties, [llength $channel_logic] other"
foreach name [lrange $channel_logic 0 19] {
    puts $report "  $name"
}

# -----------------------------------------------------------------------------
# Channel demand
# -----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

source $::env(MJU_ROOT)/flow/mju/channel_usage.tcl
puts $report ""
report_channel_usage $report
close $report
