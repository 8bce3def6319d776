#!/usr/bin/env bash
# Four-state run of the testbench on the RTL
set -euo pipefail

file_list=$1 seed=$2
shift 2

# Drop the simulator's closing warnings and notes, so that the bench's own verdict is the last
# line; its errors stay, and so does its exit code
poppy sim -f "$file_list" --top limpet_sfb_tb --seed "$seed" "$@" 2>&1 | { grep -v '^poppy: [^e]' || true; }
