#!/usr/bin/env bash
# Four-state run of a unit bench
set -euo pipefail

file_list=$1 top=$2 seed=$3
shift 3

# Remaining arguments go to the simulator as they are (-G parameters, plusargs). The closing
# warnings and notes are dropped so that the bench's verdict is the last line; errors and the
# exit code stay.
poppy sim -f "$file_list" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads "${SIM_THREADS:-1}" "$@" 2>&1 \
    | { grep -v '^poppy: [^e]' || true; }
