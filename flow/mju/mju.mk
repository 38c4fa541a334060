# =============================================================================
# mju.mk - partition abstracts and top-level stages
# =============================================================================

# -----------------------------------------------------------------------------
# Abstracts
# -----------------------------------------------------------------------------

# Routed partitions give the views. Earlier stages serve while they are not
# routed yet, 3_place without a clock tree and 4_cts with one.
ABSTRACT_SOURCE ?= 6_final

ABSTRACT_TARGETS_3_place = slice-place ingest-place
ABSTRACT_TARGETS_4_cts   = slice-cts ingest-cts
ABSTRACT_TARGETS_6_final = slice-final ingest-final

ABSTRACT_VIEWS = $(foreach level,mju_ingest mju_slice, \
                     build/abstracts/$(level).lef \
                     $(foreach corner,slow fast typical,build/abstracts/$(level)_$(corner).lib))

# $(1) level, $(2) corner
define ABSTRACT_RULE
build/abstracts/$(1)_$(2).lib: $(call RESULTS,$(1))/$(ABSTRACT_SOURCE).odb scripts/abstracts.tcl
	ABSTRACT_LEVEL=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_DATABASE=$$< ABSTRACT_FOLDER=build/abstracts \
	    flow/scripts/openroad.sh flow/$(1)/config.mk build/abstracts/$(1) \
	    build/abstracts/logs/$(1)_$(2).log scripts/abstracts.tcl
endef

$(foreach level,mju_ingest mju_slice, \
    $(foreach corner,slow fast typical,$(eval $(call ABSTRACT_RULE,$(level),$(corner)))))

build/abstracts/%.lef: build/abstracts/%_slow.lib
	test -f $@

.PHONY: abstracts abstract-views
abstracts: $(ABSTRACT_TARGETS_$(ABSTRACT_SOURCE))
	$(MAKE) --no-print-directory abstract-views

abstract-views: $(ABSTRACT_VIEWS)

# -----------------------------------------------------------------------------
# Top stages
# -----------------------------------------------------------------------------

MJU_RESULTS = $(call RESULTS,mju)
MJU_SHARED  = flow/scripts/stage.sh flow/flow.mk flow/common.mk \
              flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl \
              flow/scripts/pin_keepout.tcl
MJU_FILES   = $(MJU_SHARED) flow/mju/config.mk flow/mju/floorplan.tcl \
              flow/mju/pins.tcl flow/mju/channels.tcl flow/mju/pdn.tcl flow/mju/channel_buffers.tcl \
              flow/mju/global_place.tcl flow/mju/detail_place.tcl constraints/mju_func.sdc \
              constraints/mju_top_ports.tcl
MJU_CTS     = $(MJU_FILES) flow/mju/cts_pre.tcl flow/mju/cts_post.tcl flow/mju/clock_balance.tcl \
              flow/mju/useful_skew.tcl \
              flow/scripts/clock_leaves.tcl
MJU_GRT     = $(MJU_CTS) flow/mju/mju.mk flow/mju/fastroute.tcl flow/mju/global_route_pre.tcl \
              flow/mju/global_route.tcl \
              flow/mju/channel_usage.tcl
MJU_FINAL   = $(MJU_GRT) flow/mju/final_pre.tcl flow/mju/final_post.tcl

PARTITION_GDS = $(foreach level,mju_ingest mju_slice,$(call RESULTS,$(level))/6_final.gds)

# Settings of the routing and final stages reach ORFS through their
# environment only, so that a change here leaves the earlier stages alone.
# Global routing keeps overflow after its 30 rounds and goes on, so that
# the repair after it runs. A trial on K19's tree stage left 1,826 units,
# 1,340 of them M6 in the spine, most where it meets the channel between
# the slice columns (x = 240 to 300 um). The kit's register files come
# without a layout. The top's ECO repair was left out (eco.mk) while its
# detailed route did not converge; K25 routes to one violation, so the
# stage repairs the top as it does the partitions. The top repairs in one
# round. Each round reroutes about 1,700 nets of the top; K28's first round
# took setup from -32.6 to -1.2 ps and routed to no violation, and its
# second took it back to -32.1 ps and left 10 route violations, as K25's
# second round had stopped in repair_timing (RSZ-0074). Far loads get no
# buffer of their own halfway from the driver: in K28's round 83 such
# buffers at 250 ps came back from the reroute with up to 671 ps at their
# own inputs (23 pins over 320 ps at SS in S20, against 5 in S16 without
# them), and at the kit's 320 ps a trial on K25 gave 381 of them, which
# held the stage's incremental global route in maze routing for over 35
# minutes. repair_design takes those loads instead. The threshold swaps
# follow the round. The repairs
# from global route on keep slew under 280 ps (constraints), 40 ps under
# the kit's limit, because S13 found 14 routed pins over it.
MJU_LATE = ECO_REPAIR_mju=1 \
           ECO_CLOCK_TCL=$(CURDIR)/flow/mju/eco_clock.tcl \
           FLOW_SLEW_LIMIT=280 \
           ECO_SLEW_LIMIT=100000 \
           ECO_ROUNDS=1 \
           GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose' \
           FASTROUTE_TCL=$(CURDIR)/flow/mju/fastroute.tcl \
           PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/mju/global_route_pre.tcl \
           POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/mju/global_route.tcl \
           PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/mju/final_pre.tcl \
           POST_FINAL_REPORT_TCL=$(CURDIR)/flow/mju/final_post.tcl \
           GDS_ALLOW_EMPTY='fake.*' \
           ADDITIONAL_GDS='$(addprefix $(CURDIR)/,$(PARTITION_GDS))'

.PHONY: mju-synth mju-floorplan mju-gpl mju-place mju-cts mju-grt mju-route mju-eco mju-final mju-gds
.PHONY: mju-report mju-bumps

mju-synth: abstracts
	$(STAGE) mju synth - 1_synth.odb "$(SYNTH_VARIABLES)" \
	    "flow/flow.mk constraints/mju_func.sdc constraints/mju_top_ports.tcl" \
	    do-yosys-canonicalize do-yosys do-1_synth

# The scan swap replaces every flop, so the constraints that the floorplan
# stage writes lose their crossing pins. The project's own stand in for them.
mju-floorplan: mju-synth
	REFRESH_SDC=constraints/mju_func.sdc STAGE_SDC="2_1_floorplan.sdc 2_floorplan.sdc" \
	$(STAGE) mju floorplan synth 2_floorplan.odb "" "$(MJU_FILES)" \
	    do-floorplan

mju-gpl: mju-floorplan
	$(STAGE) mju gpl floorplan 3_3_place_gp.odb "" "$(MJU_FILES)" \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

mju-place: mju-gpl
	$(STAGE) mju place gpl 3_place.odb "" "$(MJU_FILES)" \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

mju-cts: mju-place
	$(STAGE) mju cts place 4_cts.odb "" "$(MJU_CTS)" \
	    do-cts

mju-grt: mju-cts
	env $(MJU_LATE) $(STAGE) mju grt cts 5_1_grt.odb "" "$(MJU_GRT)" \
	    do-5_1_grt
	cat build/mju/grt/channels.txt

mju-route: mju-grt
	env $(MJU_LATE) $(STAGE) mju route grt 5_route.odb "" "$(MJU_GRT)" \
	    NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

mju-eco: mju-route
	$(if $(filter-out 1,$(ECO_FROM_ROUND)),rm -f build/mju/eco.sha256 build/mju/final.sha256)
	env $(MJU_LATE) $(STAGE) mju eco route 5_route.odb "" "$(MJU_GRT) $(ECO_FILES) flow/mju/eco_clock.tcl" \
	    -f Makefile -f $(CURDIR)/flow/eco.mk do-eco

mju-final: mju-eco
	env $(MJU_LATE) $(STAGE) mju final eco 6_final.odb "" "$(MJU_FINAL)" \
	    do-finish
	cat build/mju/reports/asap7/mju/base/6_corners.rpt

# The merged layout needs each partition's own
mju-gds: mju-final $(PARTITION_GDS)
	env $(MJU_LATE) $(STAGE) mju gds final 6_final.gds "" "$(MJU_FINAL) $(PARTITION_GDS)" \
	    do-gds

mju-report: mju-place
	DB_FILE=$(MJU_RESULTS)/3_place.odb SDC_FILE=constraints/mju_func.sdc REPORT_DIR=build/mju/place \
	    $(OPENROAD) flow/mju/config.mk build/mju build/mju/logs/place_report.log \
	    flow/scripts/report_place.tcl
	DB_FILE=$(MJU_RESULTS)/3_place.odb REPORT_DIR=build/mju/place \
	    $(OPENROAD) flow/mju/config.mk build/mju build/mju/logs/floorplan_report.log \
	    flow/mju/report_floorplan.tcl
	cat build/mju/place/summary.txt build/mju/place/floorplan.txt

# The sign-off power sources sit on the M9 straps, so they follow the grid
mju-bumps: mju-floorplan
	DB_FILE=$(MJU_RESULTS)/2_floorplan.odb BUMPS_FILE=signoff/mju_bumps.toml \
	    $(OPENROAD) flow/mju/config.mk build/mju build/mju/logs/bumps.log flow/mju/bumps.tcl
