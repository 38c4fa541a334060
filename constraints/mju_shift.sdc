# =============================================================================
# mju_shift.sdc - top-level constraints, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clocks come from the tester in phase, so paths between them are timed
# as synchronous, the lockup latches at the ring end of each chain included
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports, variation and crossings
# -----------------------------------------------------------------------------

# ORFS reads a copy of this file from its results folder, so the include is
# found through MJU_ROOT there and from the working folder elsewhere
set mju_root [expr {[info exists ::env(MJU_ROOT)] ? $::env(MJU_ROOT) : "."}]
source $mju_root/constraints/mju_top_ports.tcl
