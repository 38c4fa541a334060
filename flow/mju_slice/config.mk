# =============================================================================
# config.mk - mju_slice implementation settings
# =============================================================================

ifndef MJU_ROOT
MJU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export DESIGN_NAME     = mju_slice
export DESIGN_NICKNAME = mju_slice
LEVEL_DIR              = $(MJU_ROOT)/flow/$(DESIGN_NAME)

include $(MJU_ROOT)/flow/common.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

export VERILOG_FILES = $(MJU_ROOT)/rtl/mju_pkg.v $(sort $(wildcard $(MJU_ROOT)/rtl/mju_slice*.v)) \
                       $(addprefix $(MJU_ROOT)/rtl/, \
                           mju_sync.v mju_clock_gate.v mju_sram_bank.v \
                           mju_ring_node.v mju_ring_xfer.v)
export SDC_FILE      = $(MJU_ROOT)/constraints/mju_slice_func.sdc
export FLOW_SDC      = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Banks 84 um tall, 12 um of rows under them on the spine side and 6.3 um
# above. The width is set so that the cells of the global placement with
# the lane registers held (about 5,860 um2 in run D8) fill 54% to 56% of the core
# less the banks and their halos.
export START_UTILIZATION = 54
export DIE_AREA  = 0 0 171.504 108
export CORE_AREA = 1.08 0.81 170.424 107.19
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Lane data registers are placed beside their bank pins before global
# placement and released after it (runs/slice_congestion.rst).
export PRE_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/lane_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/lane_release.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree builder's wide rules on 154 clock nets cost tracks over the banks,
# and the global route, once it had run its rounds, dropped them one net at
# a time with 30 more rounds each. The slice's tree is built without them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                  -apply_ndr none

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The global route of the 205.09 um slice kept 269 units of overflow over the
# middle banks after 15 rounds, and its later rounds, each after dropping the
# wide rule of one clock net, ran for hours without converging. The route
# goes on with what remains, and detailed routing resolves it on real tracks.
# Nets between the two lane channels that find M6 over banks 1 and 2 taken
# run around the banks on M2 to M4; with D30's routes the critical ones
# among them left the routed slice at -109.9 ps. The worst 10% of nets by
# slack get preference in the congestion rounds, and the layer assignment
# weighs resistance (D31: -46.9 ps routed).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose \
                           -critical_nets_percentage 10 -resistance_aware

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Ahead of each repair round the ECO's hook for a level's own changes
# (ECO_CLOCK_TCL, eco_clock.tcl) moves the routed slice's worst paths by
# useful skew, with the top's steps, and gives the long nets of the paths
# below the ECO's setup margin strong drivers and repeaters
# (eco_long_nets.tcl): each net with more than ECO_LONG_NET_PS of wire delay
# on such a path, the worst ECO_LONG_NET_MAX first, with a repeater halfway
# where its critical loads stand more than ECO_LONG_NET_UM from the driver.
# The repair's incremental global route gives the critical nets preference
# as the global route stage does.
export USEFUL_SKEW_TCL  = $(MJU_ROOT)/flow/mju/useful_skew.tcl
export ECO_CLOCK_TCL    = $(LEVEL_DIR)/eco_clock.tcl
export ECO_GRT_ARGS     = -critical_nets_percentage 10 -resistance_aware
export ECO_LONG_NET_PS  = 25
export ECO_LONG_NET_UM  = 90
export ECO_LONG_NET_MAX = 24
