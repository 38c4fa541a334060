# =============================================================================
# own_checks.mk - the project's own checks and their selftests
# =============================================================================

.PHONY: xcheck xcheck-selftest scan-shift-slice scan-shift-ingest scan-shift-top scan-shift-selftest

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

xcheck:
	scripts/xcheck/run.sh

# The check must fail on a copy of the RTL in which pair_valid loses its reset
XCHECK_SELFTEST = build/checks/xcheck_selftest

xcheck-selftest:
	rm -rf $(XCHECK_SELFTEST)
	mkdir -p $(XCHECK_SELFTEST)
	cp -r rtl $(XCHECK_SELFTEST)/rtl
	sed -i 's/pair_valid <= 1.b0;/pair_valid <= pair_valid;/' $(XCHECK_SELFTEST)/rtl/mju_output.v
	grep -q "pair_valid <= pair_valid;" $(XCHECK_SELFTEST)/rtl/mju_output.v
	! scripts/xcheck/run.sh $(XCHECK_SELFTEST)/rtl $(XCHECK_SELFTEST) > $(XCHECK_SELFTEST)/result.txt
	cat $(XCHECK_SELFTEST)/result.txt
	grep -q "^FAIL pair_valid unknown" $(XCHECK_SELFTEST)/result.txt
	scripts/xcheck/run.sh
	echo "four-state check failed on the unreset pair_valid and passed on the RTL, as it must"

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

scan-shift-slice:
	scripts/scan_shift/run.sh mju_slice $(SCAN_DATABASE)

scan-shift-ingest:
	scripts/scan_shift/run.sh mju_ingest $(SCAN_DATABASE)

# Top chains 0 to 3 only, with the partitions as empty blocks
scan-shift-top:
	scripts/scan_shift/run.sh mju $(SCAN_DATABASE)

scan-shift-selftest:
	scripts/scan_shift/selftest.sh mju_slice

# -----------------------------------------------------------------------------
# Flat timing, port budgets and port skew
# -----------------------------------------------------------------------------

.PHONY: flat-timing flat-budgets flat-placed-views flat-timing-selftest flat-budgets-selftest flat-skew-selftest flat-budget-doc

# Each level's whole sign-off run folder. FLAT_VIEWS=placed takes the
# netlists and estimated parasitics of the placed levels instead, with ideal
# clocks, until the levels are routed.
FLAT_VIEWS   ?= whole
PLACED_VIEWS  = build/own_checks/views

ifeq ($(FLAT_VIEWS),placed)
FLAT_TOP    = $(PLACED_VIEWS)/mju
FLAT_SLICE  = $(PLACED_VIEWS)/mju_slice
FLAT_INGEST = $(PLACED_VIEWS)/mju_ingest
FLAT_CLOCKS = ideal
FLAT_OUT    = build/own_checks/flat_placed
endif

FLAT_TOP        ?= build/signoff/mju_whole
FLAT_SLICE      ?= build/signoff/mju_slice_whole
FLAT_INGEST     ?= build/signoff/mju_ingest_whole
FLAT_CLOCKS     ?= propagated
FLAT_OUT        ?= build/own_checks/flat
FLAT_SKEW_LIMIT ?= 30

FLAT_SETTINGS = FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) FLAT_INGEST=$(FLAT_INGEST) \
                FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_OUT=$(FLAT_OUT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT)

flat-timing:
	$(FLAT_SETTINGS) scripts/flat_timing/run.sh func_slow func_fast shift_slow shift_fast

# The budget tables come from the four sessions of flat-timing, which run
# again only when an input is newer than their logs
flat-budgets:
	$(FLAT_SETTINGS) scripts/flat_timing/budgets.sh

# doc/budgets.rst from the budget tables of the four sessions, named after
# the flat run that made them
FLAT_RUN ?= F6

flat-budget-doc:
	scripts/flat_timing/budget_doc.py $(FLAT_OUT) $(FLAT_RUN) doc/budgets.rst

# The placed stand-ins take the layout of a sign-off run folder.
# VIEW_SOURCE=4_cts takes the databases after the clock tree, to be timed
# with FLAT_CLOCKS=propagated.
VIEW_SOURCE ?= 3_place

flat-placed-views:
	for level in mju_slice mju_ingest mju; do \
	    VIEW_DATABASE=$(call RESULTS,$$level)/$(VIEW_SOURCE).odb VIEW_FOLDER=$(PLACED_VIEWS)/$$level \
	    $(OPENROAD) flow/$$level/config.mk build/own_checks/work/$$level \
	        build/own_checks/logs/views_$$level.log scripts/flat_timing/placed_views.tcl || exit 1; \
	done

flat-timing-selftest:
	$(FLAT_SETTINGS) scripts/flat_timing/selftest.sh inputs
	$(FLAT_SETTINGS) scripts/flat_timing/selftest.sh period
	$(FLAT_SETTINGS) scripts/flat_timing/selftest.sh parasitics
	$(FLAT_SETTINGS) scripts/flat_timing/selftest.sh reach
	$(FLAT_SETTINGS) scripts/flat_timing/selftest.sh scan
	$(FLAT_SETTINGS) scripts/flat_timing/selftest.sh constrained

flat-budgets-selftest:
	$(FLAT_SETTINGS) scripts/flat_timing/selftest.sh budget

# Needs a clock tree, since ideal clocks leave the skew unmeasured
SKEW_DATABASE ?= $(call RESULTS,mju_slice)/6_final.odb

flat-skew-selftest:
	$(FLAT_SETTINGS) SKEW_DATABASE=$(SKEW_DATABASE) scripts/flat_timing/selftest.sh skew

# -----------------------------------------------------------------------------
# Utilization, SLVT share, channels and orientations
# -----------------------------------------------------------------------------

.PHONY: layout-checks layout-checks-selftest

# The start is judged after global placement and the rest on the final
# database. LAYOUT_SOURCE=3_place stands in for the final one until routing.
LAYOUT_SOURCE ?= 6_final

layout-checks:
	status=0; \
	for level in mju_slice mju_ingest mju; do \
	    echo "== $$level"; \
	    scripts/layout_checks/run.sh $$level start $(call RESULTS,$$level)/3_3_place_gp.odb || status=1; \
	    scripts/layout_checks/run.sh $$level final $(call RESULTS,$$level)/$(LAYOUT_SOURCE).odb || status=1; \
	done; \
	exit $$status

layout-checks-selftest:
	scripts/layout_checks/selftest.sh slvt mju_slice $(call RESULTS,mju_slice)/$(LAYOUT_SOURCE).odb
	scripts/layout_checks/selftest.sh channel mju $(call RESULTS,mju)/$(LAYOUT_SOURCE).odb
	scripts/layout_checks/selftest.sh orientation mju $(call RESULTS,mju)/$(LAYOUT_SOURCE).odb
	scripts/layout_checks/selftest.sh utilization mju_slice $(call RESULTS,mju_slice)/3_3_place_gp.odb
