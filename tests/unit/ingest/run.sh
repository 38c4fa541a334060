#!/bin/sh
# ============================================================================
# run.sh - build and run the ingest unit bench
# ============================================================================

set -e
cd "$(dirname "$0")/../../.."
out=build/ingest/bench
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ingest_tb -Mdir "$out" -o ingest_tb \
    tests/unit/ingest/ingest_tb.sv \
    rtl/mju_ingest.v rtl/mju_ingest_stream.v rtl/mju_ingest_bounds.v \
    rtl/mju_ingest_queue.v rtl/mju_ingest_window.v rtl/mju_ingest_keys.v \
    rtl/mju_ingest_credit.v rtl/mju_ingest_mirror.v rtl/mju_ingest_ring.v \
    rtl/mju_sram_2p.v rtl/mju_clock_gate.v rtl/mju_ring_node.v \
    rtl/mju_ring_xfer.v rtl/mju_sync.v \
    tb/macros/fakeregfile_128x64.v tests/unit/ingest/icg_model.v > "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log"; exit 1; }

status=0
for test in ${TESTS:-sustained backlog band_steps stall inflight key_store tight reload full_band full_asof order random reset config retire slow_dead}; do
    "$out/ingest_tb" +test=$test +seed=${SEED:-1} > "$out/$test.log" 2>&1 || true
    result=$(grep -h "^BENCH" "$out/$test.log" | tail -1)
    echo "$test: $result"
    grep -h "FIGURE\|overflow count" "$out/$test.log" || true
    case "$result" in
        "BENCH PASS") ;;
        *) status=1 ;;
    esac
done
exit $status
