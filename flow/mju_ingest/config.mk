# =============================================================================
# config.mk - mju_ingest implementation settings
# =============================================================================

ifndef MJU_ROOT
MJU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export DESIGN_NAME     = mju_ingest
export DESIGN_NICKNAME = mju_ingest
LEVEL_DIR              = $(MJU_ROOT)/flow/$(DESIGN_NAME)

include $(MJU_ROOT)/flow/common.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

export VERILOG_FILES = $(MJU_ROOT)/rtl/mju_pkg.v $(sort $(wildcard $(MJU_ROOT)/rtl/mju_ingest*.v)) \
                       $(addprefix $(MJU_ROOT)/rtl/, \
                           mju_sync.v mju_clock_gate.v mju_sram_2p.v \
                           mju_ring_node.v mju_ring_xfer.v)
export SDC_FILE      = $(MJU_ROOT)/constraints/mju_ingest_func.sdc
export FLOW_SDC      = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The register files have no GDS.
export GDS_ALLOW_EMPTY = fake.*

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The height spans the unit's between its south and north channels. The
# core area is that of the first outline (65.34 x 198 um), which was set from
# the first synthesis (4,807 um2 of cells, 5,365 um2 with scan flops) so that
# the scan netlist fills 54% of the core less the register files, their
# halos and the 4 um keep-outs in front of their pins.
export START_UTILIZATION = 54
export DIE_AREA  = 0 0 56.916 228.15
export CORE_AREA = 1.08 0.81 55.836 227.34

export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pin_keepout.tcl

# The 8.36 um register files lie under one or two M5 strap pairs at the
# platform pitch, and the static drop at the key buffer came to 1.41% of VDD
# against the 1% share of the partition.
export PDN_M5_PITCH = 2.7

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The routed hold at FF came up to 18 ps below the global-route estimate on
# the ring input ports, so hold is repaired with a 20 ps margin.
export HOLD_SLACK_MARGIN = 20

# -----------------------------------------------------------------------------
# Clock tree and global route
# -----------------------------------------------------------------------------

# With its clock nets on M5 and M6, the ingest's global route stood at
# -34.5 ps after repair (D23), against +0.3 ps with them on M4 (T17), so its
# clock nets start from M4, where its tree stage also estimates them.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_CTS_TCL           = $(LEVEL_DIR)/cts_pre.tcl
