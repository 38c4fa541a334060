# =============================================================================
# grt_pre.tcl - slice constraints and incremental route flags
# =============================================================================

source $::env(FLOW_SCRIPTS)/grt_pre.tcl

# The incremental routes that follow the stage's repairs end with their
# overflow, which detailed routing resolves on real tracks
rename global_route stage_global_route
proc global_route {args} {
    if {"-end_incremental" in $args} {
        lappend args -allow_congestion
    }
    stage_global_route {*}$args
}
