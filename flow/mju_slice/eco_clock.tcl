# =============================================================================
# eco_clock.tcl - the slice's own changes, ahead of the ECO's repair
# =============================================================================

# Sourced by the ECO's repair session (flow/scripts/eco.tcl, ECO_CLOCK_TCL)
# with the routed parasitics loaded, before its repairs. The slice's worst
# routed paths end at registers of the pass FIFO, the match word and the
# lane record gates, whose clock gates and leaves stand within the tree's
# spread of the register mean. The steps of the top's useful skew
# (USEFUL_SKEW_TCL) move the gates and leaves that end the worst setup
# paths later, where every path launched from the moved registers keeps
# the target and their inputs keep their hold slack; port registers stay
# within 30 ps of the mean. The target lies above the ECO's setup margin,
# because the repair's rerouted nets come back slower than its estimate
# (runs/defect_pass.rst, section 10). The new buffers' nets have no wires
# yet, so the timer sees them without wire delay until the ECO reroutes
# them.
source $::env(USEFUL_SKEW_TCL)
set ::useful_skew_keep_hold 1
useful_skew_run 20.0 16 {}
lappend ::eco_extra_nets {*}$::useful_skew_nets

# Long nets of the worst paths get strong drivers and repeaters
# (eco_long_nets.tcl). The new cells are found by the ECO's comparison with
# the routed cells, so their nets lose their wires there.
source [file join [file dirname [info script]] eco_long_nets.tcl]
