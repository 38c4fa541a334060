# =============================================================================
# eco.mk - ECO step, read by ORFS beside its own Makefile
# =============================================================================

ECO_TCL   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/eco.tcl
ECO_RETRY := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/eco_pins.sh

# Repair after routing, by level. The setting lives here, not in late.mk,
# so that changing it reruns only this stage. The top's repair stood at
# 41,923 violations at 90% of its first detailed route round, so it is off
# there until that route is solved. The slice's repair failed the same way
# at 90 um, over the congested banks, and is on again at 108 um.
ECO_REPAIR_mju       ?= 0
export ECO_REPAIR ?= $(or $(ECO_REPAIR_$(DESIGN_NAME)),1)

# Sign-off read the repaired ingest (D9) 2.7 ps below the stage's own
# extraction, so setup is repaired with a margin.
export ECO_SETUP_MARGIN ?= 10

# The stage runs on as many threads as detailed routing
ECO_CORES ?= 8
ECO_CMD    = $(OPENROAD_EXE) -exit -no_init -threads $(ECO_CORES)

# Attempts of the repair session. The router of a session that reads routed
# wires can stop with DRT-1231 at a pin that the repair did not touch; the
# nets of those pins then lose their wires as well in the next attempt, which
# repeats the same repair.
ECO_ATTEMPTS ?= 4

# Repair rounds. A round whose extraction still misses leaves the marker,
# and the next round repairs its database from that extraction.
ECO_ROUNDS ?= 3

# The measuring session leaves a marker when a repair is to follow
.PHONY: do-eco
do-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/5_4_eco.repair $(RESULTS_DIR)/5_4_eco_pins.txt $(RESULTS_DIR)/5_eco_*.spef
	$(ECO_CMD) $(ECO_TCL) > $(LOG_DIR)/5_4_eco.log 2>&1 || (tail -n 40 $(LOG_DIR)/5_4_eco.log; exit 1)
	grep FLW-096 $(LOG_DIR)/5_4_eco.log
	round=1; \
	while [ -f $(RESULTS_DIR)/5_4_eco.repair ] && [ $$round -le $(ECO_ROUNDS) ]; do \
	    cp $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_4_eco_routed.odb; \
	    rm -f $(RESULTS_DIR)/5_4_eco_pins.txt; \
	    attempt=1; \
	    while :; do \
	        log=$(LOG_DIR)/5_5_eco_repair_$${round}_$$attempt.log; \
	        if ECO_PHASE=repair ECO_ROUND=$$round $(ECO_CMD) $(ECO_TCL) > $$log 2>&1; then \
	            grep "FLW-0964\|FLW-0974" $$log; \
	            break; \
	        fi; \
	        tail -n 20 $$log; \
	        if [ $$attempt -ge $(ECO_ATTEMPTS) ] || ! $(ECO_RETRY) $$log $(RESULTS_DIR)/5_4_eco_pins.txt; then \
	            exit 1; \
	        fi; \
	        attempt=$$((attempt + 1)); \
	    done; \
	    round=$$((round + 1)); \
	done; \
	rm -f $(RESULTS_DIR)/5_4_eco.repair
