#!/usr/bin/env bash
# ==============================================================
# handoff_timing.sh  Hand-off timing sessions in OpenROAD
# ==============================================================

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

FOLDER=${HANDOFF_FOLDER:-build/handoff}
THREADS=${THREADS:-4}
mkdir -p "$FOLDER/timing"

# One level, mode and corner a session, every one of them unless
# HANDOFF_SESSIONS lists some, separated by commas
all=()
for level in wmc_tile wmc_top; do
    for mode in func shift; do
        for corner in SS TT FF; do
            all+=("$level $mode $corner")
        done
    done
done
if [ -n "${HANDOFF_SESSIONS:-}" ]; then
    IFS=, read -r -a sessions <<< "$HANDOFF_SESSIONS"
else
    sessions=("${all[@]}")
fi

status=0
for session in "${sessions[@]}"; do
    read -r level mode corner <<< "$session"
    log=$FOLDER/timing/$level.$mode.$corner.log
    HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_FOLDER=$FOLDER \
        openroad -exit -no_splash -threads "$THREADS" scripts/handoff_timing.tcl > "$log" 2>&1 || status=1
    tail -1 "$log" | grep -E '^handoff slack ' || { echo "HANDOFF TIMING FAIL: no slack line in $log"; status=1; }
done
exit $status
