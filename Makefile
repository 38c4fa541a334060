# =============================================================================
# Makefile - build, test and sign-off entry points
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
export TMPDIR    := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

# Each stage calls ORFS with several of its steps in order, which a parallel
# make would start together
.NOTPARALLEL:

# Checks of the function group run in CI
BENCH_CHECKS ?= lock,design,bench

.PHONY: ci bench model-test own-checks-selftest signoff early

ci:
	scripts/ci.sh

# Every level from synthesis to GDS, the whole sign-off of each and the own
# checks. It takes hours and runs outside CI.
signoff:
	scripts/signoff.sh

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

bench:
	signoff run signoff/mju.toml --only $(BENCH_CHECKS) --out build/signoff/ci_bench

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/mju/mju.mk
include scripts/own_checks.mk
include scripts/handoff.mk
include scripts/unit.mk

# -----------------------------------------------------------------------------
# Layout pictures
# -----------------------------------------------------------------------------

# The final report's routing view of each level, reduced for runs/images
.PHONY: layout-pictures
layout-pictures:
	for level in mju_slice mju_ingest mju; do \
	    convert build/$$level/reports/asap7/$$level/base/final_routing.webp.png \
	        -resize '1000x620>' -colors 64 runs/images/$${level}_route.png || exit 1; \
	done

# -----------------------------------------------------------------------------
# Top netlist for early sign-off
# -----------------------------------------------------------------------------

.PHONY: mju-netlist mju-early

mju-netlist:
	scripts/top_netlist.sh

mju-early:
	signoff run signoff/mju.toml --early build/mju_netlist/mju.v --out build/flow/early_mju
