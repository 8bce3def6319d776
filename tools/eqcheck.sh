#!/usr/bin/env bash
# Equivalence of the placed netlist and the RTL
set -euo pipefail

work=$1 odb=$2 stages=$3 libs=$4 defines=$5
shift 5
project=$(cd "$(dirname "$0")/.." && pwd)

# The checker refuses symbolic links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

echo "Writing the reference of the RTL"
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
define_args=()
for define in $defines; do define_args+=(-D "$define"); done
gatesyn ref --top limpet_sfb "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out \
    -o in/ref.v --findings in/ref.found "$@"

echo "Writing the placed netlist"
EQ_ODB=$(realpath "$odb") EQ_NETLIST=$work/in/net.v laypnr -no_init -no_splash -exit "$project/tools/eq_netlist.tcl"
cp -r "$(realpath "$stages")" in/stages

# An x in the RTL matches either value only where the reference's findings name one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.found; then
    golden_x=dont_care
fi

quoted=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'limpet_sfb'
verilog_design2_top: 'limpet_sfb'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
hints: ['in/stages']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 900
threads: ${THREADS:-8}
report_json: report.json
log_file: eqcheck.log
JOB

echo "Checking equivalence"
status=0
eqcheck --config job.yaml || status=$?
exit $status
