# =============================================================================
# mju.mk - partition abstracts and top-level stages
# =============================================================================

# -----------------------------------------------------------------------------
# Abstracts
# -----------------------------------------------------------------------------

# Partitions are abstracted from their placed databases until they are routed
ABSTRACT_SOURCE ?= 3_place

ABSTRACT_VIEWS = $(foreach level,mju_ingest mju_slice, \
                     build/abstracts/$(level).lef \
                     build/abstracts/$(level)_slow.lib build/abstracts/$(level)_fast.lib)

# $(1) level, $(2) corner
define ABSTRACT_RULE
build/abstracts/$(1)_$(2).lib: $(call RESULTS,$(1))/$(ABSTRACT_SOURCE).odb scripts/abstracts.tcl
	ABSTRACT_LEVEL=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_DATABASE=$$< ABSTRACT_FOLDER=build/abstracts \
	    flow/scripts/openroad.sh flow/$(1)/config.mk build/abstracts/$(1) \
	    build/abstracts/logs/$(1)_$(2).log scripts/abstracts.tcl
endef

$(foreach level,mju_ingest mju_slice, \
    $(foreach corner,slow fast,$(eval $(call ABSTRACT_RULE,$(level),$(corner)))))

build/abstracts/%.lef: build/abstracts/%_slow.lib
	test -f $@

.PHONY: abstracts abstract-views
abstracts: slice-place ingest-place
	$(MAKE) --no-print-directory abstract-views

abstract-views: $(ABSTRACT_VIEWS)

# -----------------------------------------------------------------------------
# Top stages
# -----------------------------------------------------------------------------

MJU_RESULTS = $(call RESULTS,mju)
MJU_FILES   = flow/scripts/stage.sh flow/flow.mk flow/common.mk flow/mju/config.mk \
              flow/mju/mju.mk $(wildcard flow/mju/*.tcl) $(wildcard flow/scripts/*.tcl) \
              constraints/mju_func.sdc constraints/mju_top_ports.tcl

.PHONY: mju-synth mju-floorplan mju-gpl mju-place mju-report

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

mju-report: mju-place
	DB_FILE=$(MJU_RESULTS)/3_place.odb SDC_FILE=constraints/mju_func.sdc REPORT_DIR=build/mju/place \
	    $(OPENROAD) flow/mju/config.mk build/mju build/mju/logs/place_report.log \
	    flow/scripts/report_place.tcl
	DB_FILE=$(MJU_RESULTS)/3_place.odb REPORT_DIR=build/mju/place \
	    $(OPENROAD) flow/mju/config.mk build/mju build/mju/logs/floorplan_report.log \
	    flow/mju/report_floorplan.tcl
	cat build/mju/place/summary.txt build/mju/place/floorplan.txt
