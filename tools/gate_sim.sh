#!/usr/bin/env bash
# Gate-level simulation of a netlist
set -euo pipefail

run_dir=$1 top=$2 file_list=$3
shift 3

# Remaining arguments are the cell models' defines, NAME or NAME=VALUE
define_args=()
for define in "$@"; do define_args+=("-D$define"); done

# Four states from X, with the cells' specify blocks off; files without a timescale take 1ns/1ps
cd "$run_dir"
exec poppy sim "${define_args[@]}" -nospecify --timescale 1ns/1ps \
    --threads "${SIM_THREADS:-4}" -f "$file_list" --top "$top"
