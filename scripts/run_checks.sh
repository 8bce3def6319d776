#!/usr/bin/env bash
# Limpet-SFB checks for every landing
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/checks
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
names=()
results=()

# Run one check in the background, its output in its own log
start() {
    local name=$1
    shift
    echo "[$(date +%T)] start $name"
    ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

# Keys of the project's own open items in the sign-off pending list
pending_keys=$(sed -n 's/^\([A-Za-z0-9_]*\)[[:space:]].*/\1/p' signoff/pending 2>/dev/null)
opened=0
open_keys=""

# Wait for every check and count the results; a failed check whose key is pending stays open
collect() {
    wait
    for rc_file in "$out"/*.rc; do
        local name key
        name=$(basename "$rc_file" .rc)
        key=${name//-/_}
        if [ "$(cat "$rc_file")" = 0 ]; then
            passed=$((passed + 1))
            echo "PASS  $name"
            grep -h '^OPEN: ' "$out/$name.log" | sort -u | sed 's/^/      /'
            opened=$((opened + $(grep -h '^OPEN: ' "$out/$name.log" | sort -u | wc -l)))
        open_keys+=" $(grep -ho '^OPEN: .*(listed in signoff/pending as [A-Za-z0-9_:*-]*)' "$out/$name.log" | sed 's/.* as \(.*\))$/\1/' | sort -u)"
        elif grep -qx "$key" <<< "$pending_keys"; then
            opened=$((opened + 1))
            echo "OPEN  $name (listed in signoff/pending as $key; log: $out/$name.log)"
        else
            failed=$((failed + 1))
            echo "FAIL  $name (log: $out/$name.log)"
            tail -n 25 "$out/$name.log" | sed 's/^/      /'
        fi
        rm "$rc_file"
        echo "$name" >> "$out/done"
    done
}

# Patched copy of the RTL and the bench for the ECO revisions
if ! make --no-print-directory eco-sources > "$out/eco-sources.log" 2>&1; then
    echo "FAIL  eco-sources (log: $out/eco-sources.log)"
    tail -n 25 "$out/eco-sources.log" | sed 's/^/      /'
    failed=$((failed + 1))
fi

# Copy of the RTL and the bench patched for ECO 2 as well
if ! make --no-print-directory eco2-sources > "$out/eco2-sources.log" 2>&1; then
    echo "FAIL  eco2-sources (log: $out/eco2-sources.log)"
    tail -n 25 "$out/eco2-sources.log" | sed 's/^/      /'
    failed=$((failed + 1))
fi

# Copy of the RTL and the bench patched for the fast grade
if ! make --no-print-directory fast-sources > "$out/fast-sources.log" 2>&1; then
    echo "FAIL  fast-sources (log: $out/fast-sources.log)"
    tail -n 25 "$out/fast-sources.log" | sed 's/^/      /'
    failed=$((failed + 1))
fi

# Copy of the RTL patched for the low-power fast grade
if ! make --no-print-directory fast-lp-sources > "$out/fast-lp-sources.log" 2>&1; then
    echo "FAIL  fast-lp-sources (log: $out/fast-lp-sources.log)"
    tail -n 25 "$out/fast-lp-sources.log" | sed 's/^/      /'
    failed=$((failed + 1))
fi

# Copy of the RTL patched for the compact derivative
if ! make --no-print-directory compact-sources > "$out/compact-sources.log" 2>&1; then
    echo "FAIL  compact-sources (log: $out/compact-sources.log)"
    tail -n 25 "$out/compact-sources.log" | sed 's/^/      /'
    failed=$((failed + 1))
fi

# Copies of every family of sources with ECO 3's patches, which the design files name
if ! make --no-print-directory eco3-sources > "$out/eco3-sources.log" 2>&1; then
    echo "FAIL  eco3-sources (log: $out/eco3-sources.log)"
    tail -n 25 "$out/eco3-sources.log" | sed 's/^/      /'
    failed=$((failed + 1))
fi

# Bench, design rules and mutants on the RTL of every revision
start function-base signoff run signoff/limpet_sfb.toml -D variant=base --only lock,design,bench,coverage,mutants --out build/checks/signoff-base
start function-final signoff run signoff/limpet_sfb.toml -D variant=final --only design,bench,coverage --out build/checks/signoff-final
start function-base-eco1 signoff run signoff/limpet_sfb.toml -D variant=base_eco1 --only design,bench,coverage,mutants --out build/checks/signoff-base_eco1
start function-final-eco1 signoff run signoff/limpet_sfb.toml -D variant=final_eco1 --only design,bench,coverage --out build/checks/signoff-final_eco1
start function-base-eco2 signoff run signoff/limpet_sfb.toml -D variant=base_eco2 --only design,bench,coverage,mutants --out build/checks/signoff-base_eco2
start function-final-eco2 signoff run signoff/limpet_sfb.toml -D variant=final_eco2 --only design,bench,coverage --out build/checks/signoff-final_eco2
start function-fast signoff run signoff/limpet_sfb_fast.toml --only lock,design,bench,coverage,mutants --out build/checks/signoff-fast
start function-fast-lp signoff run signoff/limpet_sfb_fast_lp.toml --only lock,design,bench,coverage,mutants --out build/checks/signoff-fast_lp
start function-compact signoff run signoff/limpet_sfb_compact.toml --only lock,design,bench,coverage,mutants --out build/checks/signoff-compact

# Four-state runs of the bench on the RTL of both revisions
start bench-4state-base make --no-print-directory bench-4state REV=base
start bench-4state-final make --no-print-directory bench-4state REV=final
start bench-4state-base-eco1 make --no-print-directory bench-4state REV=base_eco1
start bench-4state-final-eco1 make --no-print-directory bench-4state REV=final_eco1
start bench-4state-base-eco2 make --no-print-directory bench-4state REV=base_eco2
start bench-4state-final-eco2 make --no-print-directory bench-4state REV=final_eco2
start bench-4state-fast make --no-print-directory bench-4state REV=fast
start bench-4state-compact make --no-print-directory bench-4state REV=compact

# Hand mutants of the edge A checks, and the refusal of one that survives
start hand-mutants make --no-print-directory hand-mutants
start hand-mutants-fails make --no-print-directory hand-mutants-fails

# Equivalence of the fast grade's RTL and the final_eco2 RTL, and its refusal of a faulty adder
start fast-rtl-equivalence make --no-print-directory fast-rtl-equivalence THREADS=2
start fast-rtl-equivalence-fails make --no-print-directory fast-rtl-equivalence-fails THREADS=2

# The low-power fast grade with its SRAM clock gates enabled against the fast grade, the enable of
# each SRAM gate against its macro's selects, and the refusal of two faulty enables
start fast-lp-rtl-equivalence make --no-print-directory fast-lp-rtl-equivalence THREADS=2
start fast-lp-enable-proof make --no-print-directory fast-lp-enable-proof THREADS=2
start fast-lp-enable-proof-fails make --no-print-directory fast-lp-enable-proof-fails THREADS=2

# The compact derivative's SRAM gate enables, and the refusal of gates that open for writes only
start compact-enable-proof make --no-print-directory compact-enable-proof THREADS=2
start compact-enable-proof-fails make --no-print-directory compact-enable-proof-fails THREADS=2

# Unit benches of the bank pair and the coefficient store, the reset write test, and their refusal
# of faulty copies
start pair-bench make --no-print-directory pair-bench
start pair-bench-fails make --no-print-directory pair-bench-fails
start coef-store-test make --no-print-directory coef-store-test
start coef-store-test-fails make --no-print-directory coef-store-test-fails
start reset-write-test make --no-print-directory reset-write-test
start reset-write-test-fails make --no-print-directory reset-write-test-fails

# SRAM models: start and collision words drawn from the seed
start sram-models-check make --no-print-directory sram-models-check THREADS=2

# Proofs from reset of the drawn mutants that the ports cannot show, and the same proofs, one of
# them from power-up, failing on mutants that change the ports. The proofs from power-up of the
# response register stay open and run in make signoff alone, where each takes its whole time limit.
start mutant-proofs make --no-print-directory -j3 mutant-proofs mutant-proofs-final
start mutant-proofs-fail make --no-print-directory mutant-proofs-fail
start mutant-proofs-fast make --no-print-directory -j2 mutant-proofs-fast
start mutant-proofs-fast-fail make --no-print-directory mutant-proofs-fast-fail

# Flow through global placement, equivalence, early sign-off and floorplan rules
start flow-base make --no-print-directory ci-flow REV=base THREADS="$threads"
start flow-fast make --no-print-directory ci-flow REV=fast THREADS="$threads"
start flow-fast-lp make --no-print-directory ci-flow REV=fast_lp THREADS="$threads"
start flow-compact make --no-print-directory ci-flow REV=compact THREADS="$threads"

collect

# Scan shift and reset checks of the globally placed netlist, and the placement check with the
# spare checks' faults on the detailed placement
placed=build/flow/base/place_gp.def
if [ -f "$placed" ]; then
    start scan-sim make --no-print-directory scan-sim REV=base SIM_NETLIST="$placed"
    start scan-sim-fails make --no-print-directory scan-sim-fails REV=base SIM_NETLIST="$placed"
    start reset-xcheck make --no-print-directory reset-xcheck REV=base SIM_NETLIST="$placed"
    start reset-xcheck-fails make --no-print-directory reset-xcheck-fails REV=base SIM_NETLIST="$placed"
    start check-placement sh -c "make --no-print-directory place REV=base THREADS=$threads \
        && make --no-print-directory check-placement REV=base && make --no-print-directory check-spares-fails REV=base"
else
    echo "FAIL  netlist checks: $placed was not built"
    failed=$((failed + 1))
fi

# The ring's view of the core reset in the synthesized netlist with ECO 3, taken by one register on
# the falling edge of ring_clk, and refused without that register
start reset-window-netlist make --no-print-directory reset-window-netlist reset-window-netlist-fails REV=base THREADS=2

# Scan shift through every chain of the fast grade's globally placed netlist
placed=build/flow/fast/place_gp.def
if [ -f "$placed" ]; then
    start scan-sim-fast make --no-print-directory scan-sim REV=fast SIM_NETLIST="$placed"
else
    echo "FAIL  netlist checks of the fast grade: $placed was not built"
    failed=$((failed + 1))
fi

# The same for the low-power fast grade
placed=build/flow/fast_lp/place_gp.def
if [ -f "$placed" ]; then
    start scan-sim-fast-lp make --no-print-directory scan-sim REV=fast_lp SIM_NETLIST="$placed"
else
    echo "FAIL  netlist checks of the low-power fast grade: $placed was not built"
    failed=$((failed + 1))
fi

# The same for the compact derivative
placed=build/flow/compact/place_gp.def
if [ -f "$placed" ]; then
    start scan-sim-compact make --no-print-directory scan-sim REV=compact SIM_NETLIST="$placed"
else
    echo "FAIL  netlist checks of the compact derivative: $placed was not built"
    failed=$((failed + 1))
fi
collect

keys=$(tr ' ' '\n' <<< "$open_keys" | sed '/^$/d' | sort -u)
echo "$opened open results over the steps, under $(sed '/^$/d' <<< "$keys" | wc -l) of the $(grep -c . <<< "$pending_keys") rows of signoff/pending:" $keys
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
