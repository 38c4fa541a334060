#!/usr/bin/env bash
# =============================================================================
# run.sh - layout checks of one level's database
# =============================================================================
set -uo pipefail

level=$1
stage=$2
database=$3
log=${4:-build/own_checks/layout/${level}_$stage.log}

if [ ! -f "$database" ]; then
    echo "FAIL $level $stage: no database $database"
    exit 1
fi

LAYOUT_DATABASE=$database LAYOUT_STAGE=$stage \
LAYOUT_UTILIZATION=${LAYOUT_UTILIZATION:-54} \
LAYOUT_UTILIZATION_TOLERANCE=${LAYOUT_UTILIZATION_TOLERANCE:-2} \
LAYOUT_SLVT_LIMIT=${LAYOUT_SLVT_LIMIT:-35} \
LAYOUT_CHANNEL_LIMIT=${LAYOUT_CHANNEL_LIMIT:-12} \
    flow/scripts/openroad.sh "flow/$level/config.mk" "build/own_checks/work/$level" "$log" \
    scripts/layout_checks/layout.tcl
status=$?

grep -E "^(PASS|FAIL|NOTE)" "$log"
if ! grep -q "^LAYOUT CHECK PASSED" "$log"; then
    if ! grep -q "^LAYOUT CHECK FAILED" "$log"; then
        echo "FAIL $level $stage: the check stopped before its verdict (exit $status, $log)"
        tail -n 5 "$log"
    fi
    exit 1
fi
