#!/usr/bin/env bash
# ============================================================================
# run.sh - build and run the top-level unit benches
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

rtl="${RTL:-rtl}"
build="${BUILD:-build/unit/top}"
seeds="${SEEDS:-1 2}"
top_tests="${TESTS:-mixed asof band markers reset ringreset}"
benches="${*:-ring_node ring_xfer wrappers top unit_smoke lanes}"
bench_dir=tests/unit/top

mkdir -p "$build"

# Sources of each bench
sources() {
    case $1 in
        ring_node)
            echo "$rtl/mju_ring_node.v" ;;
        ring_xfer)
            echo "$rtl/mju_ring_xfer.v $rtl/mju_sync.v" ;;
        wrappers)
            echo "$rtl/mju_sram_2p.v $rtl/mju_sram_bank.v $rtl/mju_sync.v $rtl/mju_clock_gate.v" \
                 "tb/macros/fakeregfile_128x64.v tb/macros/fakeram_256x128.v $bench_dir/icg_model.v" ;;
        top)
            echo "$bench_dir/stub_ingest.v $bench_dir/stub_slice.v $rtl/mju_pkg.v" \
                 "$rtl/mju.v $rtl/mju_reset.v $rtl/mju_merge.v $rtl/mju_merge_fifo.v" \
                 "$rtl/mju_store.v $rtl/mju_output.v $rtl/mju_ring_xfer.v $rtl/mju_ring_node.v" \
                 "$rtl/mju_sync.v $rtl/mju_clock_gate.v $rtl/mju_sram_2p.v" \
                 "tb/macros/fakeregfile_128x64.v $bench_dir/icg_model.v" ;;
        unit_smoke)
            echo "$rtl/mju_pkg.v $(ls "$rtl"/*.v | grep -v '/mju_pkg\.v$')" \
                 "tb/macros/fakeregfile_128x64.v tb/macros/fakeram_256x128.v $bench_dir/icg_model.v" ;;
        lanes)
            echo "$build/lanes/mju_pkg.v $(ls "$rtl"/*.v | grep -v '/mju_pkg\.v$')" \
                 "tb/macros/fakeregfile_128x64.v tb/macros/fakeram_256x128.v $bench_dir/icg_model.v" ;;
        *)
            return 1 ;;
    esac
}

# One run: bench, label (empty for a single run), then plusargs
run() {
    local bench=$1
    local label=$2
    shift 2
    local log="$build/$bench${label:+_${label// /_}}.log"
    timeout 300 vvp -n "$build/$bench.vvp" "$@" > "$log" 2>&1
    if [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "pass  $bench${label:+ $label}"
        return 0
    fi
    echo "FAIL  $bench${label:+ $label} ($log)"
    return 1
}

# The lanes bench builds the whole unit with six lanes a slice
mkdir -p "$build/lanes"
sed 's/localparam LANES = 4;/localparam LANES = 6;/' "$rtl/mju_pkg.v" > "$build/lanes/mju_pkg.v"
grep -q "localparam LANES = 6;" "$build/lanes/mju_pkg.v" || { echo "FAIL  lanes build (no LANES in $rtl/mju_pkg.v)"; exit 1; }

failed=0
for bench in $benches; do
    files=$(sources "$bench") || { echo "FAIL  $bench build (no such bench)"; failed=1; continue; }

    # Unquoted on purpose, so the RTL glob of the whole unit expands
    if ! iverilog -g2012 -o "$build/$bench.vvp" -s "${bench}_tb" \
            "$bench_dir/${bench}_tb.sv" $files > "$build/$bench.build.log" 2>&1; then
        echo "FAIL  $bench build ($build/$bench.build.log)"
        failed=1
        continue
    fi

    if [ "$bench" = top ]; then
        for test in $top_tests; do
            for seed in $seeds; do
                run top "$test seed $seed" +test="$test" +seed="$seed" || failed=1
            done
        done
    else
        run "$bench" "" || failed=1
    fi
done

exit $failed
