#!/usr/bin/env bash
# =============================================================================
# eco_pins.sh - pins without access point from a failed ECO route
# =============================================================================
# Appends to the list (second argument) every instance pin that a DRT-1231
# message of the log (first argument) names. Fails when the log has no such
# message, or when a message names no pin, so that another failure is not
# retried.
set -euo pipefail
log=$1
list=$2

messages=$(grep '\[ERROR DRT-1231\]' "$log" || true)
if [ -z "$messages" ]; then
    echo "eco_pins: no DRT-1231 in $log" >&2
    exit 1
fi
found=0
while IFS= read -r line; do
    # Words with an instance separator, without punctuation around them
    pins=$(echo "$line" | sed 's/^.*DRT-1231\]//' | tr ' ' '\n' \
        | sed 's/^[(.,]*//; s/[).,:]*$//' | grep '/' || true)
    if [ -z "$pins" ]; then
        echo "eco_pins: no pin in: $line" >&2
        exit 1
    fi
    echo "$pins" >> "$list"
    found=$((found + $(echo "$pins" | wc -l)))
done <<< "$messages"
sort -u -o "$list" "$list"
echo "eco_pins: $found pins from $log, $(wc -l < "$list") in $list"
