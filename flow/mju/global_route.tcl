# =============================================================================
# global_route.tcl - second repair and channel usage after global route
# =============================================================================

# -----------------------------------------------------------------------------
# Second repair
# -----------------------------------------------------------------------------

# The stage's repair left five pins over the slew limit, up to 457 ps, on
# nets that detour round a partition, and a second repair at the stock
# margins saw three of them within it. Two more passes at a 10% margin,
# each on the routes of the one before, left none.
# The stages read the constraints as written at the floorplan, so the flow's
# own slew limit is set here
if {[info exists ::env(FLOW_SLEW_LIMIT)]} {
    set_max_transition $::env(FLOW_SLEW_LIMIT) [current_design]
}
estimate_parasitics -global_routing
for {set pass 0} {$pass < 2} {incr pass} {
    global_route -start_incremental
    repair_design -verbose -slew_margin 10 -cap_margin 10
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# K25 went from +0.2 ps of setup here to -55.8 ps routed and extracted, so
# setup is repaired with a 30 ps margin.
# The extracted routed top read hold 23 ps worse than this estimate (-17.9
# against +5.0 ps at FF, slice match outputs into the merge buffers). A 25 ps
# margin on every endpoint found 6,293 of them under it in K24 and was still
# inserting buffers after seven minutes, so the extra margin goes to the
# partitions' outputs alone. Their early cell derate goes from 0.95 to 0.85
# for this repair, about 20 ps on their clock-to-output arcs, and back
# afterwards.
set partitions [get_cells -filter "ref_name == mju_slice || ref_name == mju_ingest" *]
set_timing_derate -early -cell_delay 0.85 $partitions
global_route -start_incremental
repair_timing -verbose -setup_margin 30 -hold_margin 5 -repair_tns 100
detailed_placement
global_route -end_incremental
set_timing_derate -early -cell_delay 0.95 $partitions
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

# -----------------------------------------------------------------------------
# Channel usage
# -----------------------------------------------------------------------------

source $::env(MJU_ROOT)/flow/mju/channel_usage.tcl
file mkdir $::env(MJU_ROOT)/build/mju/grt
set report [open $::env(MJU_ROOT)/build/mju/grt/channels.txt w]
report_channel_usage $report
close $report

# -----------------------------------------------------------------------------
# Timing at global route
# -----------------------------------------------------------------------------

# The balance report reads the clock arrival procedures of the constraints
source /opt/signoff/sdc.tcl
source $::env(MJU_ROOT)/flow/mju/clock_balance.tcl
estimate_parasitics -global_routing
report_partition_balance clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
