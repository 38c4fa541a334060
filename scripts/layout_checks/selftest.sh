#!/usr/bin/env bash
# =============================================================================
# selftest.sh - layout checks against bad copies of a database
# =============================================================================
set -uo pipefail

case_name=$1
level=$2
database=$3
work=build/own_checks/selftest/layout_$case_name
rm -rf "$work"
mkdir -p "$work"

mutate() {
    env MUTATE_DATABASE=$database MUTATE_OUTPUT=$work/bad.odb "$@" \
        flow/scripts/openroad.sh "flow/$level/config.mk" "build/own_checks/work/$level" \
        "$work/mutate.log" scripts/layout_checks/mutate.tcl \
        || { tail -n 5 "$work/mutate.log"; echo "FAIL selftest $case_name: no bad copy"; exit 1; }
    grep "^mutate:" "$work/mutate.log"
}

# The check must fail on the copy, with the expected line
expect() {
    local stage=$1
    local pattern=$2
    if scripts/layout_checks/run.sh "$level" "$stage" "$work/bad.odb" "$work/check.log" > "$work/result.txt"; then
        cat "$work/result.txt"
        echo "FAIL selftest $case_name: the check passed on a bad database"
        exit 1
    fi
    if grep -q "stopped before its verdict" "$work/result.txt"; then
        cat "$work/result.txt"
        echo "FAIL selftest $case_name: the check stopped before its verdict"
        exit 1
    fi
    if ! grep -E -q "$pattern" "$work/result.txt"; then
        cat "$work/result.txt"
        echo "FAIL selftest $case_name: no line matching '$pattern'"
        exit 1
    fi
    grep -E "$pattern" "$work/result.txt"
    echo "PASS selftest $case_name: the check failed as it must"
}

case $case_name in

    # Every cell with an SLVT twin swapped to it
    slvt)
        mutate MUTATION=slvt
        expect final "^FAIL slvt: "
        ;;

    # u_slice0 moved 6 um north, which widens the spine to 18 um
    channel)
        mutate MUTATION=channel MUTATE_INSTANCE=u_slice0 "MUTATE_SHIFT=0 6"
        expect final "^FAIL channel u_slice0 +south +to u_slice2 +1[78]\\.[0-9]+ um"
        ;;

    # u_slice2 turned from MX to R0 in place, so its pins face the south edge
    orientation)
        mutate MUTATION=orientation MUTATE_INSTANCE=u_slice2 MUTATE_ORIENT=R0
        expect final "^FAIL orientation u_slice2: R0, south row, MX planned"
        ;;

    # Every fourth cell removed, about 13 points below the start
    utilization)
        mutate MUTATION=utilization
        expect start "^FAIL utilization: "
        ;;

    *)
        echo "FAIL selftest: unknown case $case_name"
        exit 1
        ;;
esac
