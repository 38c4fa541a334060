# =============================================================================
# detail_place.tcl - setup repair and supply pins after detailed placement
# =============================================================================

source $::env(FLOW_SCRIPTS)/place_repair.tcl

# Buffers from the resize and repair steps come without supply connections
global_connect
