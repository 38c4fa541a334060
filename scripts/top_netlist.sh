#!/usr/bin/env bash
# =============================================================================
# top_netlist.sh - top netlist with the partitions as black boxes
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/mju_netlist
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"

# Sources of the whole unit; the partitions are kept as black boxes
files=$(python3 -c "import json; print(' '.join('$PWD/' + f for f in json.load(open('designs/mju.json'))['files']))")

make -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/mju/config.mk" \
    WORK_HOME="$PWD/$out/orfs" \
    VERILOG_FILES="$files" \
    SYNTH_BLACKBOXES="mju_ingest mju_slice" \
    ADDITIONAL_LIBS="$platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram_256x128.lib" \
    ADDITIONAL_LEFS="$platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
    do-yosys-canonicalize do-yosys > "$out/synth.log" 2>&1

# The black-box import keeps the partitions' parameter values, which no
# timer reads on a cell without a body
python3 - "$out/orfs/results/asap7/mju/base/1_2_yosys.v" "$out/mju.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"\b(mju_(?:slice|ingest))\s*#\((?:\s*\.\w+\([^()]*\),?)*\s*\)", r"\1", text)
if count != 5:
    sys.exit(f"expected 5 partition instances with parameters, found {count}")
open(sys.argv[2], "w").write(text)
PYTHON
echo "top netlist: $out/mju.v"
