# =============================================================================
# mju_func.sdc - top-level constraints, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period  889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The flow sets SCAN_EN_FREE and leaves scan_en free, so that the scan paths
# get hold repair too
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Ports, variation and crossings
# -----------------------------------------------------------------------------

# ORFS reads a copy of this file from its results folder, so the include is
# found through MJU_ROOT there and from the working folder elsewhere
set mju_root [expr {[info exists ::env(MJU_ROOT)] ? $::env(MJU_ROOT) : "."}]
source $mju_root/constraints/mju_top_ports.tcl

# -----------------------------------------------------------------------------
# Scan lockup
# -----------------------------------------------------------------------------

# The lockup latch ahead of chain 3's ring-domain tail exists once the chains
# are stitched. Its path ends on a scan input, which carries data only in
# shift mode, where both clocks are in phase. With scan_en held low the path
# does not exist, so the bound is set only where the flow leaves it free.
set lockup [get_pins -quiet scan_lockup*/Q]
if {[llength $lockup] && [info exists ::env(SCAN_EN_FREE)]} {
    # Idle scan path into the ring domain, bounded like the handshakes
    set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -through $lockup \
        -to [get_clocks ring_clk]
    # Same crossing between unrelated clocks, so no hold check
    set_false_path -hold -from [get_clocks clk] -through $lockup -to [get_clocks ring_clk]
}
