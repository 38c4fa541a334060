# =============================================================================
# fastroute.tcl - top global route layers and capacity adjustment
# =============================================================================

# The top's wires run only in the channels, where the partitions' pin walls
# and the repair buffers meet. The platform's 25% derating on every layer
# left the ingest channel's mouth at the spine overflowing after repair, so
# only M2, which carries the cells' own pin access, keeps it.
#   layers    adjustment
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3-M7 0.10

set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
