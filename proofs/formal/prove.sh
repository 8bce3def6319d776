#!/usr/bin/env bash
# Bounded proof of a mutated copy against the RTL from one start
set -euo pipefail

work=$1 sources=$2 patch=$3 start=$4 depth=$5
shift 5
here=$(cd "$(dirname "$0")" && pwd)
sources=$(realpath "$sources")
patch=$(realpath "$patch")

# Copy the RTL twice with the proof's RAM wrappers, and mutate one copy
mkdir -p "$work"
work=$(realpath "$work")
cd "$work"
rm -rf golden mutant
mkdir golden mutant
cp -r "$sources" golden/rtl
cp "$here"/../harness/sfb_*_ram.v golden/rtl/
cp -r golden/rtl mutant/rtl
patch -s -p1 -d mutant < "$patch"

echo "Building the miter ($start start)"
MITER_GOLDEN=golden/rtl MITER_MUTANT=mutant/rtl MITER_START=$start MITER_OUT=$work/miter_$start.il \
    "$@" yosys -q -l miter_$start.log -y "$here/miter.py" | grep '^miter:' | grep -v 'without a partner' || true

# Map to an and-inverter graph without restructuring, so that the two copies stay alike
yosys -q -l aiger_$start.log -p "read_rtlil miter_$start.il; hierarchy -top miter; delete -output; \
    async2sync; dffunmap; setundef -zero; techmap; opt -fast; aigmap; opt_clean; \
    write_aiger -zinit -map miter_$start.aim miter_$start.aig"

echo "Checking $depth steps"
started=$(date +%s)
yosys-abc -c "read_aiger miter_$start.aig; fold; strash; bmc3 -F $depth -v; write_cex -a cex_$start.aiw" \
    > bmc_$start.log 2>&1 || true
seconds=$(( $(date +%s) - started ))
tail -3 bmc_$start.log
if grep -q "No output asserted in $depth frames" bmc_$start.log; then
    echo "PROOF PASS: $start, $depth steps, ${seconds} s"
elif grep -q "was asserted in frame" bmc_$start.log; then
    echo "PROOF FAIL: $start, $(grep -o 'asserted in frame [0-9]*' bmc_$start.log), ${seconds} s"
    exit 1
else
    echo "PROOF UNDECIDED: $start, ${seconds} s"
    exit 2
fi
