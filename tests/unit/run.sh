#!/usr/bin/env bash
# ============================================================================
# run.sh - run the unit benches, one result line each
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# With --mutant NAME the RTL in $RTL carries that mutant, and each bench
# named must fail a run of its own. A failed build is not a failing run.
mutant=""
if [ "${1:-}" = --mutant ]; then
    mutant=$2
    shift 2
fi

out="${UNIT_BUILD:-build/unit}"
benches="${*:-ingest slice counter ring_node ring_xfer wrappers top unit_smoke lanes}"
mkdir -p "$out"

# Runner of each bench
runner() {
    case $1 in
        ingest)
            echo "env BUILD=$out/ingest tests/unit/ingest/run.sh" ;;
        slice | counter)
            echo "env BUILD=$out/slice tests/unit/slice/run.sh $1" ;;
        ring_node | ring_xfer | wrappers | top | unit_smoke | lanes)
            echo "env BUILD=$out/top tests/unit/top/run.sh $1" ;;
        *)
            return 1 ;;
    esac
}

status=0
for bench in $benches; do
    log="$out/$bench.txt"
    start=$SECONDS
    if command=$(runner "$bench"); then
        $command > "$log" 2>&1
        code=$?
    else
        echo "FAIL  $bench build (no such bench)" > "$log"
        code=1
    fi
    seconds=$((SECONDS - start))
    runs=$(grep -c "^\(pass\|FAIL\)  $bench\( \|$\)" "$log")
    passed=$(grep -c "^pass  $bench\( \|$\)" "$log")
    failed=$(grep "^FAIL  $bench\( \|$\)" "$log" | grep -vc "^FAIL  $bench build ")
    built=$(grep -c "^FAIL  $bench build " "$log")

    if [ -z "$mutant" ]; then
        if [ "$code" -eq 0 ] && [ "$runs" -gt 0 ] && [ "$passed" -eq "$runs" ]; then
            printf "PASS  %-10s  %2d of %2d runs pass  %4d s\n" "$bench" "$passed" "$runs" "$seconds"
        else
            printf "FAIL  %-10s  %2d of %2d runs pass  %4d s  (%s)\n" "$bench" "$passed" "$runs" "$seconds" "$log"
            grep "^FAIL" "$log" | sed 's/^/      /'
            status=1
        fi
    else
        if [ "$code" -ne 0 ] && [ "$built" -eq 0 ] && [ "$failed" -gt 0 ]; then
            printf "PASS  %-10s  fails on %s in %d of %d runs  %4d s\n" "$bench" "$mutant" "$failed" "$runs" "$seconds"
            first_log=$(grep -m 1 "^FAIL  $bench" "$log" | sed 's/.*(\(.*\))$/\1/')
            grep -m 1 "BENCH FAIL\|%Error" "$first_log" | sed 's/^/      /'
        else
            printf "FAIL  %-10s  passes %s or did not run  %4d s  (%s)\n" "$bench" "$mutant" "$seconds" "$log"
            status=1
        fi
    fi
done

exit $status
