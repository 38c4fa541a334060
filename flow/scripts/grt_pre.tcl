# =============================================================================
# grt_pre.tcl - constraints before global routing
# =============================================================================

# The stage loads the constraints that the tree stage wrote. The project's
# own are read again so that port budgets keep their reference pins.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
