#!/bin/sh
# ============================================================================
# run.sh - build and run the ingest unit bench
# ============================================================================

cd "$(dirname "$0")/../../.."
rtl="${RTL:-rtl}"
out="${BUILD:-build/unit/ingest}"
mkdir -p "$out"

verilator --binary --timing -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module ingest_tb -Mdir "$out" -o ingest_tb \
    tests/unit/ingest/ingest_tb.sv \
    "$rtl"/mju_pkg.v "$rtl"/mju_ingest.v "$rtl"/mju_ingest_stream.v "$rtl"/mju_ingest_bounds.v \
    "$rtl"/mju_ingest_queue.v "$rtl"/mju_ingest_window.v "$rtl"/mju_ingest_keys.v \
    "$rtl"/mju_ingest_credit.v "$rtl"/mju_ingest_mirror.v "$rtl"/mju_ingest_ring.v \
    "$rtl"/mju_sram_2p.v "$rtl"/mju_clock_gate.v "$rtl"/mju_ring_node.v \
    "$rtl"/mju_ring_xfer.v "$rtl"/mju_sync.v \
    tb/macros/fakeregfile_128x64.v tests/unit/ingest/icg_model.v > "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log"; echo "FAIL  ingest build ($out/build.log)"; exit 1; }

status=0
seed=${SEED:-1}
for test in ${TESTS:-sustained backlog band_steps stall inflight key_store tight reload full_band full_asof order random reset config retire slow_dead}; do
    log="$out/$test.log"
    timeout 300 "$out/ingest_tb" +test=$test +seed=$seed > "$log" 2>&1
    grep -h "FIGURE\|overflow count" "$log" | sed 's/^/      /'
    if [ "$(grep -h "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "pass  ingest $test seed $seed"
    else
        echo "FAIL  ingest $test seed $seed ($log)"
        status=1
    fi
done
exit $status
