# =============================================================================
# cts_post.tcl - macro clocks, propagated constraints and repair after the tree
# =============================================================================

# Macro clock pins on the register tree
foreach tap $::macro_clock_taps {
    lassign $tap iterm flop
    $iterm connect [[$flop findITerm CLK] getNet]
}

# Port budgets count from the mean register clock arrival once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
