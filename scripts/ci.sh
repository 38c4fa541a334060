#!/usr/bin/env bash
# =============================================================================
# ci.sh - continuous integration checks in parallel lanes
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
results="$out/results.txt"
: > "$results"

# One check: name, then the command
check() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS $name $((SECONDS - start))s" >> "$results"
        return 0
    fi
    echo "FAIL $name $((SECONDS - start))s (see $log)" >> "$results"
    tail -n 30 "$log" | sed "s/^/  $name: /"
    return 1
}

# Lane: function and the four-state check
lane_function() {
    check lock          signoff lock
    check model         make model-test
    check xcheck        make xcheck-selftest
    check bench         make bench BENCH_CHECKS=lock,design,bench,mutants,coverage
}

# Lane: slice placement with its own checks and early sign-off
lane_slice() {
    check slice_place make slice-gpl || return 1
    check slice_floorplan       make slice-check
    check slice_checks_selftest make own-checks-selftest
    check slice_scan_shift      make scan-shift-slice SCAN_DATABASE=build/mju_slice/results/asap7/mju_slice/base/3_3_place_gp.odb
    check slice_early           make slice-early
}

# Lane: ingest and top netlists with early sign-off
lane_netlists() {
    check ingest_synth make ingest-synth && check ingest_early make ingest-early
    check mju_netlist  make mju-netlist  && check mju_early    make mju-early
}

# Lane: unit benches and the mutants that they must catch
lane_unit() {
    check unit_tests   make unit-tests
    check unit_mutants make unit-mutants
}

lane_function  &
lane_slice     &
lane_netlists  &
lane_unit      &
wait

echo
echo "Checks"
cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
