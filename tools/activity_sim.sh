#!/usr/bin/env bash
# Switching activity of a netlist under the testbench
set -euo pipefail

run_dir=$1 file_list=$2 top=$3 scope=$4 activity=$5 status=$6 from_ps=$7 to_ps=$8
shift 8

# Remaining arguments: -D defines, +incdir+ folders and plusargs, passed on as they are.
# A to_ps of 0 lets the bench finish; otherwise the run is cut at that tick.
limit=()
if [ "$to_ps" != 0 ]; then limit=(-timeout "$to_ps"); fi

# Four states from X with the cells' specify blocks off, ticks of 1 ps. The activity file is SAIF,
# counted from from_ps on; the status file says how and when the run ended. The simulator's closing
# notes are dropped and its errors begin with SIMULATOR ERROR, for the caller.
cd "$run_dir"
poppy sim -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" -f "$file_list" --top "$top" \
    --activity "$activity" --activity-scope "$scope" --activity-from "$from_ps" "${limit[@]}" \
    --status "$status" --status-ended "$@" 2>&1 | { grep -v '^poppy: [^e]' || true; } \
    | sed 's/^poppy: error/SIMULATOR ERROR/'
