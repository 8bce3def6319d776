#!/usr/bin/env bash
# Proof of a mutated copy against the RTL from one start
set -euo pipefail

work=$1 sources=$2 patch=$3 start=$4 depth=$5
mutant=$(basename "$3" .patch)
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
    "$@" yosys -q -l miter_$start.log -y "$here/miter.py" | grep '^miter:' | grep -v 'unpaired:' || true

# Map to an and-inverter graph without restructuring, so that the two copies stay alike. The
# writer's notes on free inputs, which it reads as free at every step, stay in the log.
yosys -q -l aiger_$start.log -p "read_rtlil miter_$start.il; hierarchy -top miter; delete -output; \
    async2sync; dffunmap; setundef -zero; techmap; opt -fast; aigmap; opt_clean; \
    write_aiger -zinit -ywmap miter_$start.json -map miter_$start.aim miter_$start.aig" 2>&1 \
    | { grep -v 'like \$anyseq' || true; }

# Merge the registers that agree in every reachable state before a deep
# unrolling. A hold start is two steps deep and is unrolled at once.
sweep="scorr -v; print_stats;"
engine="bmc3 -F $depth -v"
if [ "$start" = hold ]; then
    sweep=""
fi

# A reach start looks for an inductive invariant by property-directed
# reachability, where the depth is a limit in seconds
if [ "$start" = reach ]; then
    engine="pdr -v -T $depth"
    echo "Searching for an invariant for up to $depth s"
else
    echo "Checking $depth steps"
fi
started=$(date +%s)
yosys-abc -c "read_aiger miter_$start.aig; fold; strash; print_stats; $sweep \
    $engine; write_cex -a cex_$start.aiw" > bmc_$start.log 2>&1 || true
seconds=$(( $(date +%s) - started ))
tail -3 bmc_$start.log
if [ "$start" = reach ] && grep -q "^Property proved" bmc_$start.log; then
    echo "PROOF PASS: $mutant $start, invariant found, ${seconds} s"
elif [ "$start" != reach ] && grep -q "No output asserted in $depth frames" bmc_$start.log; then
    echo "PROOF PASS: $mutant $start, $depth steps, ${seconds} s"
elif grep -q "was asserted in frame" bmc_$start.log; then
    echo "PROOF FAIL: $mutant $start, $(grep -o 'asserted in frame [0-9]*' bmc_$start.log), ${seconds} s"
    # Name the failing assertion and its source line
    output=$(grep -o 'Output [0-9]*' bmc_$start.log | head -1 | cut -d' ' -f2)
    python3 - "miter_$start.json" "$output" <<'NAME'
import json, re, sys
name = json.load(open(sys.argv[1]))["asserts"][int(sys.argv[2])][0]
where = re.match(r"\$assert\$(.*):(\d+)\$", name)
if where:
    line = open(where.group(1)).read().splitlines()[int(where.group(2)) - 1].strip()
    print(f"failing assertion: {where.group(1).split('/')[-1]}:{where.group(2)} {line}")
else:
    print(f"failing assertion: {name}")
NAME
    exit 1
else
    echo "PROOF UNDECIDED: $mutant $start, ${seconds} s"
    exit 2
fi
