#!/usr/bin/env bash
# =============================================================================
# selftest.sh - scan shift check against a netlist with a cut chain
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-mju_slice}
good=build/checks/scan_shift/$level
bad=build/checks/scan_shift/selftest
rm -rf "$bad"
mkdir -p "$bad"

# Good netlist must pass
scripts/scan_shift/run.sh "$level" "" "$good" || { echo "FAIL $level does not pass on its own netlist"; exit 1; }

# Cut chain 1 halfway by opening one SI pin
chain_length=$(awk '$1 == 1' "$good/sim/chains.txt" | wc -l)
victim=$(awk -v middle=$((chain_length / 2)) '$1 == 1 && $2 == middle {print $3}' "$good/sim/chains.txt")
[ -n "$victim" ] || { echo "FAIL no flop found halfway along chain 1"; exit 1; }
python3 - "$good/netlist.v" "$bad/netlist.v" "$victim" <<'PYTHON' || { echo "FAIL could not cut $victim"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
name = sys.argv[3]
head = re.search(r"\s" + re.escape(name) + r"\s+\(", text).start()
end = text.index(";", head)
statement = text[head:end]
cut = re.sub(r"\.SI\([^)]*\)", ".SI()", statement)
assert cut != statement
open(sys.argv[2], "w").write(text[:head] + cut + text[end:])
PYTHON
echo "chain 1 cut at the SI pin of $victim"

# The trace must see the cut
SCAN_NETLIST=$bad/netlist.v scripts/scan_shift/run.sh "$level" "" "$bad/trace" > "$bad/trace.txt" 2>&1
trace_status=$?
cat "$bad/trace.txt"
if [ $trace_status -eq 0 ] || ! grep -q "^FAIL trace chain 1: cut" "$bad/trace.txt"; then
    echo "FAIL the trace did not report the cut chain"
    exit 1
fi

# The simulation must see it too, when given the good chain lengths
SCAN_NETLIST=$bad/netlist.v SCAN_CHAINS=$good/sim/chains.args \
    scripts/scan_shift/run.sh "$level" "" "$bad/simulation" > "$bad/simulation.txt" 2>&1
simulation_status=$?
cat "$bad/simulation.txt"
if [ $simulation_status -eq 0 ] || ! grep -q "^FAIL chain 1: " "$bad/simulation.txt"; then
    echo "FAIL the simulation did not report the cut chain"
    exit 1
fi

echo "PASS scan shift check failed on the cut chain in trace and simulation, as it must"
