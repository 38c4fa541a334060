#!/usr/bin/env bash
# =============================================================================
# openroad.sh - own OpenROAD script in a level's flow settings
# =============================================================================
set -euo pipefail

config=$1
work=$2
log=$3
script=$4

# Settings as ORFS sees them
objects=$work/vars
mkdir -p "$objects" "$(dirname "$log")"
make -s --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/$config" \
    WORK_HOME="$PWD/$work" OBJECTS_DIR="$PWD/$objects" \
    DONT_USE_CELLS="$DONT_USE" vars > /dev/null
set +u
source "$objects/vars.sh"
set -u

openroad -exit -no_init -threads 4 -log "$log" "$script" > /dev/null
