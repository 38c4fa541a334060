# =============================================================================
# place_repair.tcl - setup repair after detailed placement
# =============================================================================

# The stage runs on the floorplan's constraints, which were written before
# the chains and their lockup latch existed, so the project's own are read
# again first.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
