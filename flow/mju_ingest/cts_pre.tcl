# =============================================================================
# cts_pre.tcl - ingest clock wire model on M4
# =============================================================================

source $::env(FLOW_SCRIPTS)/cts_pre.tcl

# The ingest's clock nets start from M4, so their wires are estimated there
set_wire_rc -clock -layer M4
