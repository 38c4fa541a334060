#!/usr/bin/env bash
# ===========================================================================
# run.sh - build and run the mju_slice unit bench
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

lanes="${LANES:-4}"
rtl="${RTL:-rtl}"
build="${BUILD:-build/unit/slice_${lanes}}"
tests="${TESTS:-random asof_sustained band_stall register_full count_only reset wrap}"
seeds="${SEEDS:-1 2}"
jobs="${JOBS:-2}"
benches="${*:-slice counter}"
failed=0

mkdir -p "$build"

# Slice bench with its window, register and credit model
slice_bench() {
    verilator --binary --timing --timescale 1ps/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        -GLANES="$lanes" --top-module slice_tb -Mdir "$build" -o slice_tb \
        tests/unit/slice/slice_tb.sv tests/unit/slice/icg_model.v \
        tb/macros/fakeram_256x128.v \
        "$rtl"/mju_pkg.v "$rtl"/mju_slice.v "$rtl"/mju_slice_lane.v "$rtl"/mju_slice_fifo.v \
        "$rtl"/mju_slice_match.v "$rtl"/mju_slice_status.v "$rtl"/mju_slice_words.v "$rtl"/mju_slice_counter.v \
        "$rtl"/mju_clock_gate.v "$rtl"/mju_sram_bank.v "$rtl"/mju_sync.v \
        "$rtl"/mju_ring_node.v "$rtl"/mju_ring_xfer.v > "$build/build.log" 2>&1 \
        || { tail -30 "$build/build.log"; echo "FAIL  slice build ($build/build.log)"; failed=1; return; }

    for test in $tests; do
        for seed in $seeds; do
            log="$build/${test}_${seed}.log"
            timeout 300 "$build/slice_tb" +test="$test" +seed="$seed" > "$log" 2>&1 || true
            if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ]; then
                echo "pass  slice $test seed $seed LANES=$lanes"
            else
                echo "FAIL  slice $test seed $seed LANES=$lanes ($log)"
                failed=1
            fi
        done
    done
}

# Saturating counter, preset near each byte boundary
counter_bench() {
    verilator --binary --timing --timescale 1ps/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module counter_tb -Mdir "$build/counter" -o counter_tb \
        tests/unit/slice/counter_tb.sv "$rtl"/mju_slice_counter.v > "$build/counter.log" 2>&1 \
        || { tail -30 "$build/counter.log"; echo "FAIL  counter build ($build/counter.log)"; failed=1; return; }

    timeout 300 "$build/counter/counter_tb" > "$build/counter_run.log" 2>&1 || true
    if [ "$(grep -v "^- " "$build/counter_run.log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "pass  counter"
    else
        echo "FAIL  counter ($build/counter_run.log)"
        failed=1
    fi
}

for bench in $benches; do
    case $bench in
        slice)   slice_bench ;;
        counter) counter_bench ;;
        *)       echo "FAIL  $bench build (no such bench)"; failed=1 ;;
    esac
done

exit $failed
