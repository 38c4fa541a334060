# =============================================================================
# handoff.mk - hand-off views and pin maps
# =============================================================================

.PHONY: handoff handoff-inputs pin-maps

HANDOFF_FOLDER = build/handoff

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

handoff-inputs:
	ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) scripts/handoff/collect.sh check

# LEF and Liberty come from the abstract rules of flow/mju/mju.mk, which
# load one corner a session. They run after the input check, so that a
# missing database is reported as such.
handoff: handoff-inputs
	$(MAKE) --no-print-directory abstract-views
	ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) scripts/handoff/collect.sh $(HANDOFF_FOLDER)

# -----------------------------------------------------------------------------
# Pin maps
# -----------------------------------------------------------------------------

# Each level's map is read from its final database into doc/pins
PIN_LEVELS ?= mju_slice mju_ingest mju

pin-maps:
	mkdir -p doc/pins
	for level in $(PIN_LEVELS); do \
	    database=$(call RESULTS,$$level)/6_final.odb; \
	    test -s $$database || { echo "FAIL pin-maps: missing input $$database"; exit 1; }; \
	    PIN_LEVEL=$$level PIN_DATABASE=$$database PIN_FILE=doc/pins/$$level.rst \
	    PIN_COMMAND="make pin-maps" \
	    $(OPENROAD) flow/$$level/config.mk build/pin_maps/$$level \
	        build/pin_maps/logs/$$level.log scripts/handoff/pin_map.tcl || exit 1; \
	    grep "^PIN MAP WRITTEN" build/pin_maps/logs/$$level.log || exit 1; \
	done
