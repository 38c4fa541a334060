# =============================================================================
# eco_clock.tcl - useful skew on the routed top, ahead of the ECO's repair
# =============================================================================

# Sourced by the ECO's repair session (flow/scripts/eco.tcl, ECO_CLOCK_TCL)
# with the routed parasitics loaded, before its repairs. The tree stage has
# already moved the gates, leaves and register file ports that ended its
# worst paths (flow/mju/useful_skew.tcl); here the same steps aim the
# routed worst setup path at zero. The new buffers' nets have no wires yet,
# so the timer sees them without wire delay until the ECO reroutes them;
# the repair that follows mends the hold paths that the moves shorten.
source $::env(MJU_ROOT)/flow/mju/useful_skew.tcl
set ::useful_skew_keep_hold 1
useful_skew_run 0.0 16 {}
lappend ::eco_extra_nets {*}$::useful_skew_nets
