#!/usr/bin/env bash
# Four-state run of the testbench on the RTL
set -euo pipefail

file_list=$1 seed=$2
shift 2

# Remaining arguments are the run's plusargs
exec poppy sim -f "$file_list" --top limpet_sfb_tb --seed "$seed" "$@"
