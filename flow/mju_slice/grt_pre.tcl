# =============================================================================
# grt_pre.tcl - slice constraints and incremental route flags
# =============================================================================

source $::env(FLOW_SCRIPTS)/grt_pre.tcl

# The incremental routes around the stage's repairs keep their overflow,
# which detailed routing resolves on real tracks. Both ends take the flag,
# because an incremental route started without it left the stage without
# routes for its parasitics (EST-0005).
rename global_route stage_global_route
proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
        lappend args -allow_congestion
    }
    stage_global_route {*}$args
}
