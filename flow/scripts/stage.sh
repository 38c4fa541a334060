#!/usr/bin/env bash
# =============================================================================
# stage.sh - run one flow stage unless its inputs are unchanged
# =============================================================================
set -euo pipefail

level=$1
stage=$2
previous=$3
result=$4
variables=$5
files=$6
shift 6

build=build/$level
config=flow/$level/config.mk
mkdir -p "$build/logs"

# Content fingerprint
# Values come from the level's own config.mk, so a setting that the stage does
# not read leaves the stage alone. Files named in those values are hashed by
# content, since the checkout carries fresh dates every session.
values=$(make -s -f "$config" PLATFORM_DIR="$FLOW_HOME/platforms/asap7" \
    --eval "print-values: ; @\$(foreach v,$variables,echo '\$v=\$(\$v)';)" print-values)
named=""
for word in $values; do
    word=${word#*=}
    if [ -f "$word" ]; then
        named="$named $word"
    fi
done
hash=$( {
    echo "$values"
    echo "DONT_USE=$DONT_USE"
    [ "$previous" = "-" ] || cat "$build/$previous.sha256"
    sha256sum $named $files
} | sha256sum | cut -c1-64)

stamp=$build/$stage.sha256
output=$build/results/asap7/$level/base/$result
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$level $stage: inputs unchanged, kept $output"
    exit 0
fi
rm -f "$stamp"

# The constraints are taken afresh, so that a change to them needs no new
# synthesis.
if [ -n "${REFRESH_SDC:-}" ]; then
    cp "$REFRESH_SDC" "$build/results/asap7/$level/base/1_synth.sdc"
fi

# ORFS steps
log=$build/logs/$stage.log
echo "$level $stage: running $*, log in $log"
start=$SECONDS
if ! make --no-print-directory -C "$FLOW_HOME" \
        DESIGN_CONFIG="$PWD/$config" WORK_HOME="$PWD/$build" \
        DONT_USE_CELLS="$DONT_USE" "$@" > "$log" 2>&1; then
    tail -n 40 "$log"
    echo "$level $stage: FAILED after $((SECONDS - start)) s"
    exit 1
fi
# The scan swap replaces every flop, so constraints written after it keep
# exceptions whose pins are gone, widened to whole clocks. The project's own
# constraints stand in for those the stage wrote.
if [ -n "${REFRESH_SDC:-}" ]; then
    for written in ${STAGE_SDC:-}; do
        cp "$REFRESH_SDC" "$build/results/asap7/$level/base/$written"
    done
fi
echo "$hash" > "$stamp"
echo "$level $stage: done in $((SECONDS - start)) s"
