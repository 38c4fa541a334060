# =============================================================================
# fastroute.tcl - top global route layers and capacity adjustment
# =============================================================================

# The top's wires run in the channels and on M7 over the partitions. M3 to
# M5 and M7 get 10%, M6 none, because with 10% it carried 2,868 of the 3,593
# units of overflow left after 30 rounds. M2 is derated by half. At the
# platform's 25% the router counted M2 in the spine that layer assignment
# left unused (76 of about 200 tracks at x = 200 um), and put the wires on
# M4 and M6 instead. A global route of K19's tree stage gave 4,007 units
# of overflow at 25% and 1,826 at 50%, M4 falling from 1,720 to 101.
#   layers    adjustment
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3-M5 0.10
set_global_routing_layer_adjustment M6    0.00
set_global_routing_layer_adjustment M7    0.10

set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
