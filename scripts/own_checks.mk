# =============================================================================
# own_checks.mk - four-state and scan shift checks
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
