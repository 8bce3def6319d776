#!/usr/bin/env bash
# Enables of the SRAM clock gates
set -euo pipefail

work=$1 rtl=$(realpath "$2") libs=$3 defines=$4 gates=$5
pairing=$(realpath "$(dirname "$0")/../scripts/sram_gate_enables.py")

# The checker refuses symbolic links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in" "$work/lower"
work=$(realpath "$work")
cd "$work"

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
define_args=()
for define in $defines; do define_args+=(-D "$define"); done

echo "Writing the reference of $rtl"
gatesyn ref --top limpet_sfb "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out \
    -o lower/ref.v --json lower/ref.json --findings lower/ref.found "$rtl"/*.v > ref.log 2>&1 \
    || { tail -5 ref.log; exit 1; }
cp lower/ref.v.boxes in/design.v.boxes

# Pair the gates with their macros by connection, and give each pair an output in both copies
echo "Pairing the SRAM macros with their clock gates"
python3 "$pairing" lower/ref.json --top limpet_sfb --expect "$gates" \
    --selects lower/selects.json --enables lower/enables.json | tee pairing.log

# Both copies are lowered alike. The selects copy keeps its x, the enables copy ties each to 0,
# since the checker takes an x only in the golden.
echo "Lowering both copies to gate cells"
lower() {
    yosys -q -l "lower/$1.log" -p "read_liberty -lib $libs; read_json lower/$1.json; \
        hierarchy -top limpet_sfb; techmap; $2 setattr -set keep 1 t:\$_DFF_*; opt_clean; \
        write_verilog -noattr -noexpr in/$1.v"
}
lower selects ""
lower enables "setundef -zero;"

# Compare register by register with every input free, the cut selects and scan_en too, and no
# reset, so that each new output is an identity over all inputs and register states
quoted=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > job.yaml <<JOB
input_paths:
  - ['in/selects.v', 'in/design.v.boxes']
  - ['in/enables.v', 'in/design.v.boxes']
verilog_design1_top: 'limpet_sfb'
verilog_design2_top: 'limpet_sfb'
liberty_files: [${quoted%, }]
registers: paired
golden_x: free
fine_cells: both
clock: ['core_clk', 'ring_clk']
control_rule: off
budget_wall_s: ${EQ_WALL:-600}
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB

echo "Checking the enables against the selects"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "diagnosis: (points that differ|suspect)|Verdict" eqcheck.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'

# Stop if the checker compared fewer outputs than the copies have
outputs=$(python3 -c "import json; ports = json.load(open('lower/enables.json'))['modules']['limpet_sfb']['ports']; \
    print(sum(len(port['bits']) for port in ports.values() if port['direction'] == 'output'))")
compared=$(python3 -c "import json; print(json.load(open('report.json'))['counted']['outputs_compared'])")
echo "Outputs compared: $compared of $outputs"
[ "$compared" -eq "$outputs" ] || { echo "error: $((outputs - compared)) outputs not compared"; exit 1; }
exit $status
