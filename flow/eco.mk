# =============================================================================
# eco.mk - ECO step, read by ORFS beside its own Makefile
# =============================================================================

ECO_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/eco.tcl

# Repair after routing, off until its detailed route is understood
export ECO_REPAIR ?= 0

.PHONY: do-eco
do-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) $(ECO_TCL) > $(LOG_DIR)/5_4_eco.log 2>&1 || (tail -n 40 $(LOG_DIR)/5_4_eco.log; exit 1)
	grep FLW-096 $(LOG_DIR)/5_4_eco.log
