#!/usr/bin/env bash
# =============================================================================
# signoff.sh - every level to GDS, sign-off and the own checks
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_run
mkdir -p "$out"
results=$out/results.txt
: > "$results"

# One step: name, then the command
step() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    echo "$name: running, log in $log"
    if "$@" > "$log" 2>&1; then
        echo "PASS $name $((SECONDS - start))s" >> "$results"
        return 0
    fi
    echo "FAIL $name $((SECONDS - start))s (see $log)" >> "$results"
    tail -n 20 "$log" | sed "s/^/  $name: /"
    return 1
}

# Whole sign-off run of one level. Only SIGNOFF PASS passes the step.
verdict() {
    local name=$1
    local config=$2
    signoff run "$config" --record --out "build/signoff/${name}_whole" | tee "$out/${name}_verdict.txt"
    tail -n 1 "$out/${name}_verdict.txt" | grep -q "^SIGNOFF PASS"
}

# -----------------------------------------------------------------------------
# Partitions, then the top over their views
# -----------------------------------------------------------------------------

make --no-print-directory slice-final  > "$out/slice_flow.log" 2>&1 &
slice=$!
make --no-print-directory ingest-final > "$out/ingest_flow.log" 2>&1 &
ingest=$!
wait $slice  && echo "PASS slice_flow"  >> "$results" || echo "FAIL slice_flow"  >> "$results"
wait $ingest && echo "PASS ingest_flow" >> "$results" || echo "FAIL ingest_flow" >> "$results"

# The partitions' sign-off runs read only their own final databases, so they
# run while the top is built over their views; the top's own run comes after
# both, since its check of levels reads theirs.
step signoff_mju_slice  verdict mju_slice  signoff/mju_slice.toml &
step signoff_mju_ingest verdict mju_ingest signoff/mju_ingest.toml &
step mju_flow make --no-print-directory mju-gds ABSTRACT_SOURCE=6_final
wait

# -----------------------------------------------------------------------------
# Sign-off of the top
# -----------------------------------------------------------------------------

step signoff_mju verdict mju signoff/mju.toml &
signoff_top=$!

# -----------------------------------------------------------------------------
# Own checks, while the top's sign-off runs
# -----------------------------------------------------------------------------

step layout_checks make --no-print-directory layout-checks
step xcheck        make --no-print-directory xcheck
for level in slice ingest top; do
    case $level in
        slice)  database=build/mju_slice/results/asap7/mju_slice/base/6_final.odb ;;
        ingest) database=build/mju_ingest/results/asap7/mju_ingest/base/6_final.odb ;;
        top)    database=build/mju/results/asap7/mju/base/6_final.odb ;;
    esac
    step scan_shift_$level make --no-print-directory scan-shift-$level SCAN_DATABASE=$database
done
wait $signoff_top

# Flat timing and the hand-off views read every level's sign-off folder
# (its extraction)
step flat_timing   make --no-print-directory flat-timing
step flat_budgets  make --no-print-directory flat-budgets
step handoff       make --no-print-directory handoff ABSTRACT_SOURCE=6_final

echo
echo "Steps"
cat "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
