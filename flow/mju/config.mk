# =============================================================================
# config.mk - mju top-level implementation settings
# =============================================================================

ifndef MJU_ROOT
MJU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# The top's SDC finds its shared include through MJU_ROOT, because ORFS
# reads a copy of the SDC from its results folder
export MJU_ROOT

export DESIGN_NAME     = mju
export DESIGN_NICKNAME = mju
LEVEL_DIR              = $(MJU_ROOT)/flow/mju

include $(MJU_ROOT)/flow/common.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The partitions come in as their abstracts' Liberty cells, as in the ORFS
# hierarchical flow, so their RTL stays out of the top's synthesis
PARTITION_RTL = $(wildcard $(MJU_ROOT)/rtl/mju_slice*.v $(MJU_ROOT)/rtl/mju_ingest*.v) \
                $(MJU_ROOT)/rtl/mju_sram_bank.v

export VERILOG_FILES      = $(filter-out $(PARTITION_RTL),$(sort $(wildcard $(MJU_ROOT)/rtl/*.v)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(MJU_ROOT)/constraints/mju_func.sdc
export FLOW_SDC           = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

ABSTRACTS = $(MJU_ROOT)/build/abstracts

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(ABSTRACTS)/mju_ingest.lef $(ABSTRACTS)/mju_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(ABSTRACTS)/mju_ingest_slow.lib $(ABSTRACTS)/mju_slice_slow.lib

# Synthesis and the slow corner take the partitions' slow views, the fast
# corner their fast ones
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(ABSTRACTS)/mju_ingest_fast.lib $(ABSTRACTS)/mju_slice_fast.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export DIE_AREA  = 0 0 456.4 241.11
export CORE_AREA = 1.08 1.08 455.32 240.03

export FOOTPRINT_TCL        = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  =
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/channels.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The east column holds the top's cells at about 58% of its free area and is
# 24 um wide, and the global placer, pulled toward the slices' pins,
# diverged (GPL-0305) each time its overflow came below 0.26, with density
# targets of 0.62, 0.70 and 0.80 and with or without its timing and
# routability modes. It stops at 0.3, and legalization spreads the rest.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.3
export PRE_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/channel_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/detail_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export PRE_CTS_TCL  = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl

# The partitions' insertion delay is met by the pre hook's delay line, not
# by the tree builder's own delay buffers
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -buf_list {$(CTS_BUF_LIST)}

# scan_en gates the clock ahead of the port budgets' reference pins, and the
# stock metrics' report_checks -from the inputs then never ends. The hooks
# report slack instead.
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# M8 and M9 carry only the power mesh. The hooks of the routing and final
# stages are set in mju.mk.
export MAX_ROUTING_LAYER = M7
