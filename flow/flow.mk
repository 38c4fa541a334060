# =============================================================================
# flow.mk - partition implementation stages
# =============================================================================

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from a
# config.mk, so the list goes to ORFS on its command line.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

STAGE    = flow/scripts/stage.sh
OPENROAD = flow/scripts/openroad.sh
RESULTS  = build/$(1)/results/asap7/$(1)/base

SYNTH_VARIABLES = DESIGN_NAME VERILOG_FILES ASAP7_USE_VT CORNER \
                  ADDITIONAL_LEFS ADDITIONAL_LIBS ABC_CLOCK_PERIOD_IN_PS \
                  ADDER_MAP_FILE SYNTH_ARGS SYNTH_HIERARCHICAL
LAYOUT_FILES    = flow/scripts/stage.sh flow/common.mk flow/$(1)/config.mk \
                  $(sort $(wildcard flow/$(1)/*.tcl)) constraints/$(1)_func.sdc
FLOORPLAN_HOOKS = flow/scripts/place_pins.tcl flow/scripts/place_macros.tcl flow/scripts/pin_keepout.tcl \
                  flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl
GPL_HOOKS       = flow/scripts/scan_stitch.tcl
PLACE_HOOKS     = flow/scripts/place_repair.tcl
CTS_HOOKS       = flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
                  flow/scripts/clock_leaves.tcl flow/scripts/clock_balance.tcl
ECO_FILES       = flow/eco.mk flow/scripts/eco.tcl flow/scripts/eco_pins.sh flow/scripts/eco_vt.tcl

# Detailed routing takes most of a level's run, so it gets eight threads. Its
# result depends on the count, which stays fixed.
ROUTE_CORES     = 8

include flow/late.mk

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------

# $(1) short name, $(2) level, $(3) input of the early sign-off run
define LEVEL_RULES

.PHONY: $(1)-synth $(1)-floorplan $(1)-gpl $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final
.PHONY: $(1)-report $(1)-check $(1)-check-selftest $(1)-stage-selftest $(1)-early

$(1)-synth:
	$(STAGE) $(2) synth - 1_synth.odb "$(SYNTH_VARIABLES)" "" \
	    do-yosys-canonicalize do-yosys do-1_synth

$(1)-floorplan: $(1)-synth
	REFRESH_SDC=constraints/$(2)_func.sdc STAGE_SDC="2_1_floorplan.sdc 2_floorplan.sdc" \
	$(STAGE) $(2) floorplan synth 2_floorplan.odb "" "$(call LAYOUT_FILES,$(2)) $(FLOORPLAN_HOOKS)" \
	    do-floorplan

$(1)-gpl: $(1)-floorplan
	$(STAGE) $(2) gpl floorplan 3_3_place_gp.odb "" "$(call LAYOUT_FILES,$(2)) $(GPL_HOOKS)" \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DB_FILE=$(call RESULTS,$(2))/3_3_place_gp.odb CHECK_SDC=constraints/$(2)_func.sdc \
	    $(OPENROAD) flow/$(2)/config.mk build/$(2) build/$(2)/logs/gpl_check.log \
	    flow/scripts/check_stage.tcl
	grep -E "^(PASS|FAIL)" build/$(2)/logs/gpl_check.log

$(1)-place: $(1)-gpl
	$(STAGE) $(2) place gpl 3_place.odb "" "$(call LAYOUT_FILES,$(2)) $(PLACE_HOOKS)" \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(1)-cts: $(1)-place
	$(STAGE) $(2) cts place 4_cts.odb "" "$(call LAYOUT_FILES,$(2)) $(CTS_HOOKS)" \
	    do-cts

$(1)-grt: $(1)-cts
	env $(LATE_STAGE_SETTINGS) $(LATE_SETTINGS_$(2)) \
	$(STAGE) $(2) grt cts 5_1_grt.odb "" "$(call LAYOUT_FILES,$(2)) $(LATE_FILES)" \
	    do-5_1_grt

$(1)-route: $(1)-grt
	env $(LATE_STAGE_SETTINGS) $(LATE_SETTINGS_$(2)) \
	$(STAGE) $(2) route grt 5_route.odb "" "$(call LAYOUT_FILES,$(2)) $(LATE_FILES)" \
	    NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(1)-eco: $(1)-route
	$(if $(filter-out 1,$(ECO_FROM_ROUND)),rm -f build/$(2)/eco.sha256 build/$(2)/final.sha256)
	env $(LATE_STAGE_SETTINGS) $(LATE_SETTINGS_$(2)) \
	$(STAGE) $(2) eco route 5_route.odb "" "$(call LAYOUT_FILES,$(2)) $(LATE_FILES) $(ECO_FILES) constraints/$(2)_shift.sdc" \
	    -f Makefile -f $(CURDIR)/flow/eco.mk do-eco

$(1)-final: $(1)-eco
	env $(LATE_STAGE_SETTINGS) $(LATE_SETTINGS_$(2)) \
	$(STAGE) $(2) final eco 6_final.gds "" "$(call LAYOUT_FILES,$(2)) $(LATE_FILES)" \
	    do-finish do-gds

$(1)-report: $(1)-place
	DB_FILE=$(call RESULTS,$(2))/3_place.odb REPORT_DIR=build/$(2)/place \
	    $(OPENROAD) flow/$(2)/config.mk build/$(2) build/$(2)/logs/place_report.log \
	    flow/scripts/report_place.tcl
	cat build/$(2)/place/summary.txt

$(1)-check:
	DB_FILE=$(call RESULTS,$(2))/3_3_place_gp.odb $(OPENROAD) flow/$(2)/config.mk \
	    build/$(2) build/$(2)/logs/floorplan_check.log scripts/check_floorplan.tcl
	grep -E "^(PASS|FAIL|NOTE)" build/$(2)/logs/floorplan_check.log

# The check must fail on a copy of the settings whose utilization target is
# ten points off, and on one whose tree stage estimates clock wires on M5
# while global routing starts them from M4.
$(1)-check-selftest:
	mkdir -p build/flow/selftest
	sed -E 's/^(export START_UTILIZATION *= *)54$$$$/\164/' \
	    flow/$(2)/config.mk > build/flow/selftest/$(2).config.mk
	grep -q "START_UTILIZATION = 64" build/flow/selftest/$(2).config.mk
	! DB_FILE=$(call RESULTS,$(2))/3_3_place_gp.odb MJU_ROOT=$(CURDIR) \
	    $(OPENROAD) build/flow/selftest/$(2).config.mk build/flow/selftest/$(2) \
	    build/flow/selftest/$(2).log scripts/check_floorplan.tcl
	grep -q "^FAIL utilization" build/flow/selftest/$(2).log
	echo "$(2) floorplan check failed on the wrong utilization, as it must"
	grep -q "^set_wire_rc -clock -layer M5$$$$" flow/scripts/cts_pre.tcl
	{ cat flow/$(2)/config.mk; echo "export MIN_CLK_ROUTING_LAYER = M4"; \
	  echo "export PRE_CTS_TCL = $(CURDIR)/flow/scripts/cts_pre.tcl"; } \
	    > build/flow/selftest/$(2).clock.config.mk
	! DB_FILE=$(call RESULTS,$(2))/3_3_place_gp.odb MJU_ROOT=$(CURDIR) \
	    $(OPENROAD) build/flow/selftest/$(2).clock.config.mk build/flow/selftest/$(2)_clock \
	    build/flow/selftest/$(2)_clock.log scripts/check_floorplan.tcl
	grep -q "^FAIL clock_routing" build/flow/selftest/$(2)_clock.log
	echo "$(2) floorplan check failed on a clock estimate off the routing layer, as it must"

# The stage check must fail on a copy of the constraints that names a port
# the level does not have.
$(1)-stage-selftest:
	mkdir -p build/flow/selftest
	sed 's/get_ports rst_n/get_ports reset_n/' constraints/$(2)_func.sdc \
	    > build/flow/selftest/$(2)_func.sdc
	! DB_FILE=$(call RESULTS,$(2))/3_3_place_gp.odb CHECK_SDC=build/flow/selftest/$(2)_func.sdc \
	    $(OPENROAD) flow/$(2)/config.mk build/$(2) build/flow/selftest/$(2)_stage.log \
	    flow/scripts/check_stage.tcl
	grep -q "^FAIL .* match nothing" build/flow/selftest/$(2)_stage.log
	echo "$(2) stage check failed on the unmatched port, as it must"

$(1)-early:
	signoff run signoff/$(2).toml --early $$(or $$(EARLY_INPUT),$(3)) \
	    --out build/flow/early_$(1)

endef

$(eval $(call LEVEL_RULES,slice,mju_slice,$(call RESULTS,mju_slice)/3_3_place_gp.odb))
$(eval $(call LEVEL_RULES,ingest,mju_ingest,$(call RESULTS,mju_ingest)/1_2_yosys.v))

own-checks-selftest: slice-check-selftest slice-stage-selftest
