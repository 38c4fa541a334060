#!/usr/bin/env bash
# =============================================================================
# run.sh - gate-level scan shift of one level's placed database
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

level=$1
database=${2:-build/$level/results/asap7/$level/base/3_place.odb}
work=${3:-build/checks/scan_shift/$level}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "FAIL $*"
    echo "FAIL"
    exit 1
}

for tool in openroad iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
ls $models/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $models"
mkdir -p "$work"

# Netlist from a copy of the database, unless the selftest gives one
if [ -n "${SCAN_NETLIST:-}" ]; then
    netlist=$SCAN_NETLIST
else
    [ -f "$database" ] || fail "no database $database"
    cp "$database" "$work/level.odb"
    netlist=$work/netlist.v
    SCAN_DATABASE=$work/level.odb SCAN_NETLIST=$netlist \
        openroad -exit -no_init -threads 4 scripts/scan_shift/write_netlist.tcl \
        > "$work/netlist.log" 2>&1 || fail "write_verilog (see $work/netlist.log)"
    echo "netlist of $database"
fi
[ -s "$netlist" ] || fail "empty netlist $netlist"

# Chain trace and simulation views
blocks=""
[ "$level" = mju ] && blocks="--blocks mju_ingest mju_slice"
python3 scripts/scan_shift/chains.py --netlist "$netlist" --models "$models" \
    --macros tb/macros/*.v $blocks --out "$work/sim"
traced=$?
[ $traced -gt 1 ] && fail "chain trace crashed"
chains=${SCAN_CHAINS:-$work/sim/chains.args}
if [ $traced -ne 0 ] && [ -z "${SCAN_CHAINS:-}" ]; then
    fail "chain trace"
fi

# Simulate
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb scripts/scan_shift/scan_shift_tb.v \
    "$work/sim/scan_dut.v" "$work/sim/sim_netlist.v" "$work/sim/sim_cells.v" \
    "$work/sim/macro_stubs.v" $models/asap7sc7p5t_*.v > "$work/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "iverilog compile"; }
timeout 1200 vvp -n "$work/shift.vvp" $(cat "$chains") > "$work/shift.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) " "$work/shift.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -ne 0 ] && fail "vvp exit status $status (see $work/shift.log)"
grep -q -E "^ERROR" "$work/shift.log" && fail "simulator error in $work/shift.log"
last=$(grep -x -E "PASS|FAIL" "$work/shift.log" | tail -n 1)
case $last in
    PASS) [ $traced -eq 0 ] || fail "chain trace"; echo "PASS" ;;
    FAIL) echo "FAIL"; exit 1 ;;
    *)    fail "no verdict at the end of $work/shift.log" ;;
esac
