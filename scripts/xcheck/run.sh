#!/usr/bin/env bash
# =============================================================================
# run.sh - four-state reset check in Icarus
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
work=${2:-build/checks/xcheck}
mkdir -p "$work"
log=$work/xcheck.log

fail() {
    echo "FAIL $*"
    echo "FAIL"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# RTL list of the design description, read from the chosen folder
sources=$(python3 -c '
import json, sys
design = json.load(open("designs/mju.json"))
print("\n".join(sys.argv[1] + "/" + f[len("rtl/"):] for f in design["files"]))
' "$rtl") || fail "designs/mju.json unreadable"
for file in $sources; do
    [ -f "$file" ] || fail "missing $file"
done

# Compile
iverilog -g2012 -o "$work/xcheck.vvp" -s mju_xcheck_tb \
    scripts/xcheck/mju_xcheck_tb.sv scripts/xcheck/icg_model.v tb/macros/*.v $sources \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "iverilog compile"; }

# Simulate
timeout 120 vvp -n "$work/xcheck.vvp" > "$log" 2>&1
status=$?
grep -E "^(MISS|PASS|FAIL)" "$log" | grep -v -x -E "PASS|FAIL"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -ne 0 ] && fail "vvp exit status $status (see $log)"
grep -q -E "^ERROR|Assertion" "$log" && fail "assertion or error in $log"
last=$(grep -x -E "PASS|FAIL" "$log" | tail -n 1)
case $last in
    PASS) echo "PASS" ;;
    FAIL) echo "FAIL"; exit 1 ;;
    *)    fail "no verdict at the end of $log" ;;
esac
