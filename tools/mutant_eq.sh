#!/usr/bin/env bash
# Equivalence of a mutated copy of the RTL and the RTL
set -euo pipefail

work=$1 sources=$(realpath "$2") patch=$(realpath "$3") defines=$4 reset_cycles=${5:-12}
project=$(cd "$(dirname "$0")/.." && pwd)
cell_lib=$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs="$project/build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $project/build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

# The checker refuses symbolic links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in" "$work/golden" "$work/mutant"
work=$(realpath "$work")
cd "$work"

# Give both copies the RAM wrappers that hold idle pins at zero
echo "Copying the RTL and applying $(basename "$patch")"
cp -r "$sources" golden/rtl
cp "$project"/proofs/harness/sfb_*_ram.v golden/rtl/
cp -r golden/rtl mutant/rtl
patch -s -p1 -d mutant < "$patch"

define_args=()
yosys_defines=""
for define in $defines; do
    define_args+=(-D "$define")
    yosys_defines+=" -D$define"
done

echo "Writing the reference of the RTL"
gatesyn ref --top limpet_sfb --lib "$cell_lib" $(printf -- '--lib %s ' $sram_libs) "${define_args[@]}" \
    --remove-port scan_out -o in/ref.v --findings in/ref.found golden/rtl/*.v > ref.log

# Map the mutant to Yosys's gate cells, an x taking the value 0
echo "Writing the mutated netlist"
yosys -q -l mutant.log -p "read_verilog -lib $project/proofs/formal/boxes.v; \
    read_verilog$yosys_defines mutant/rtl/*.v; hierarchy -top limpet_sfb; proc; flatten; \
    delete -port limpet_sfb/scan_out; techmap; opt -fast; setundef -zero; opt_clean; \
    write_verilog -noattr -noexpr in/net.v"

libs=$(for lib in $cell_lib $sram_libs; do printf "'%s', " "$lib"; done)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'limpet_sfb'
verilog_design2_top: 'limpet_sfb'
liberty_files: [${libs%, }]
mode: reset
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: $reset_cycles
golden_x: dont_care
coarse_cells: true
fine_cells: both
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: ${EQ_WALL:-900}
threads: ${THREADS:-3}
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
JOB

echo "Checking equivalence"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Verdict|Found difference|diagnosis" eqcheck.log || true
exit $status
