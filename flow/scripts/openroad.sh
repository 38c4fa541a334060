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
settings=(DESIGN_CONFIG="$PWD/$config" WORK_HOME="$PWD/$work" OBJECTS_DIR="$PWD/$objects")
if [ -n "${DONT_USE:-}" ]; then
    settings+=(DONT_USE_CELLS="$DONT_USE")
fi
make -s --no-print-directory -C "$FLOW_HOME" "${settings[@]}" vars > /dev/null
set +u
source "$objects/vars.sh"
set -u
export SCRIPTS_DIR=$FLOW_HOME/scripts

openroad -exit -no_init -threads 4 "$script" > "$log" 2>&1
