#!/usr/bin/env bash
# Equivalence of two copies of the RTL
set -euo pipefail

work=$1 golden=$(realpath "$2") candidate=$(realpath "$3") libs=$4 defines=$5

# The checker refuses symbolic links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in" "$work/lower"
work=$(realpath "$work")
cd "$work"

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
define_args=()
for define in $defines; do define_args+=(-D "$define"); done

# Write both references with the same options
echo "Writing the reference of $golden"
gatesyn ref --top limpet_sfb "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out \
    -o in/golden.v --findings in/golden.found "$golden"/*.v > golden_ref.log 2>&1 \
    || { tail -5 golden_ref.log; exit 1; }
echo "Writing the reference of $candidate"
gatesyn ref --top limpet_sfb "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out \
    -o lower/candidate_ref.v --json lower/candidate_ref.json --findings lower/candidate_ref.found \
    "$candidate"/*.v > candidate_ref.log 2>&1 \
    || { tail -5 candidate_ref.log; exit 1; }

# The checker takes word cells and x only in the golden design. The candidate's reference is
# therefore lowered to Yosys's gate cells, each x tied to 0, and every flip-flop is kept, unread
# ones too, so that both designs hold the same registers.
#
# With SRAM_GATES=N the N clock gates that drive the SRAM clock pins are read as their open latch,
# GCLK = CLK & (GATE | SCE), because the checker keeps each gate's latch as a store of its own that
# no register of the golden pairs with, and it cannot show that the latch holds 1 from power-up.
gate_model=
if [ -n "${SRAM_GATES:-}" ]; then
    echo "Reading the $SRAM_GATES clock gates of the SRAM clock pins as open latches"
    cat > lower/sram_gate_open.v <<'MODEL'
module sram_gate_open (input CLK, input GATE, input SCE, output GCLK);
    assign GCLK = CLK & (GATE | SCE);
endmodule
MODEL
    gate_model="select -set sram_gates t:sky130_sram_* %ci1:+[clk0,clk1] %ci1:+[GCLK] t:sky130_fd_sc_hd__sdlclkp_* %i; \
        select -assert-count $SRAM_GATES @sram_gates; select -list @sram_gates; \
        read_verilog lower/sram_gate_open.v; chtype -set sram_gate_open @sram_gates; \
        flatten; hierarchy -top limpet_sfb; \
        select -assert-none t:sky130_sram_* %ci1:+[clk0,clk1] %ci1:+[GCLK] t:sky130_fd_sc_hd__sdlclkp_* %i;"
fi
echo "Lowering the candidate's reference to gate cells"
yosys -q -l lower/yosys.log -p "read_liberty -lib $libs; read_json lower/candidate_ref.json; \
    hierarchy -top limpet_sfb; $gate_model techmap; setundef -zero; setattr -set keep 1 t:\$_DFF_*; opt_clean; \
    write_verilog -noattr -noexpr in/candidate.v"

# Pair the registers one to one, and let no x of the golden take a value that suits
quoted=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > job.yaml <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: 'limpet_sfb'
verilog_design2_top: 'limpet_sfb'
liberty_files: [${quoted%, }]
registers: paired
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: ${EQ_WALL:-600}
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB

echo "Checking equivalence"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "diagnosis: (points that differ|suspect)|Verdict" eqcheck.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'
exit $status
