# =============================================================================
# cts_post.tcl - top tree balance, register file clocks and repair
# =============================================================================

# Register file clock pins on the register tree
foreach tap $::register_file_taps {
    lassign $tap iterm register
    $iterm connect [[$register findITerm CLK] getNet]
}

# -----------------------------------------------------------------------------
# Balance against the partitions
# -----------------------------------------------------------------------------

# A partition's registers see its clock pin's arrival plus the insertion
# delay of its own tree, which its view gives as the earliest and latest
# clock tree path. Stages move between the delay lines until the top's
# register mean lies within half a stage of theirs, averaged over the slow
# and fast corners. A delay stage shrinks more from SS to FF than the
# partitions' trees, which carry more wire, so a line balanced at SS alone
# left the partitions' registers 50 to 110 ps late at FF (runs/top.rst).
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(MJU_ROOT)/flow/mju/clock_balance.tcl
estimate_parasitics -placement

for {set round 0} {$round < 5} {incr round} {
    set offsets [report_partition_balance clk]
    set offset  [expr {([mean_offset $offsets slow] + [mean_offset $offsets fast]) / 2.0}]
    set count   [expr {int(round($offset / $::delay_stage_ps))}]
    utl::info FLW 964 [format "clk: offset %.1f ps, lines of %d stages to the partitions and %d to the top, shift %d" \
        $offset [llength [delay_stages clk_partitions]] [llength [delay_stages clk_top]] $count]
    if {$count == 0} {
        break
    }
    shift_balance clk $count
    estimate_parasitics -placement
}

# Port budgets count from the mean register clock arrival once the tree
# exists, so the constraints are read again
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_partition_balance clk
report_register_file_clocks clk

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_partition_balance clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
