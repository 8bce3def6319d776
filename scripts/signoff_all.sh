#!/usr/bin/env bash
# Limpet-SFB sign-off of every revision from a clean build
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
pending_keys=$(sed -n 's/^\([A-Za-z0-9_]*\)[[:space:]].*/\1/p' signoff/pending 2>/dev/null)
passed=0
failed=0
opened=0
open_keys=""

# Run one step in the foreground, its output in its own log, and count it
step() {
    local name=$1 key
    shift
    key=${name%%@*}
    key=${key//-/_}
    echo "[$(date +%T)] $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name"
        grep -h '^OPEN: ' "$out/$name.log" | sort -u | sed 's/^/      /'
        opened=$((opened + $(grep -h '^OPEN: ' "$out/$name.log" | sort -u | wc -l)))
        open_keys+=" $(grep -ho '^OPEN: .*(listed in signoff/pending as [A-Za-z0-9_:*-]*)' "$out/$name.log" | sed 's/.* as \(.*\))$/\1/' | sort -u)"
    elif grep -qx "$key" <<< "$pending_keys"; then
        opened=$((opened + 1))
        open_keys+=" $key"
        echo "OPEN  $name (listed in signoff/pending as $key)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (log: $out/$name.log)"
        tail -n 15 "$out/$name.log" | sed 's/^/      /'
    fi
}

# Sign off a built layout, and run the project's own checks on it
sign_off() {
    local revision=$1 flow=build/flow/$1 config="signoff/limpet_sfb.toml -D variant=$1"
    if [ "$revision" = fast ] || [ "$revision" = fast_lp ] || [ "$revision" = compact ]; then
        config=signoff/limpet_sfb_$revision.toml
    fi
    step "signoff@$revision" signoff run $config -j "$threads" --out build/signoff/limpet_sfb-$revision
    step "port-budgets@$revision" make --no-print-directory port-budgets REV=$revision
    step "reset-window@$revision" make --no-print-directory reset-window REV=$revision THREADS="$threads"
    step "scan-sim@$revision" make --no-print-directory scan-sim REV=$revision SIM_NETLIST=$flow/final.def
    step "reset-xcheck@$revision" make --no-print-directory reset-xcheck REV=$revision SIM_NETLIST=$flow/final.def
    step "clock-report@$revision" make --no-print-directory clock-report REV=$revision
    step "view-check@$revision" make --no-print-directory view-check REV=$revision
    step "view-check-fails@$revision" make --no-print-directory view-check-fails REV=$revision
    step "wrapper-timing@$revision" make --no-print-directory wrapper-timing REV=$revision THREADS="$threads"
    step "wrapper-timing-fails@$revision" make --no-print-directory wrapper-timing-fails REV=$revision THREADS="$threads"
    step "check-placement@$revision" make --no-print-directory check-placement REV=$revision
}

# Build each release revision with ECO 3 and sign it off; the final one is compared with the base
# layout. The ECO 1 edits time their changes with the parasitics of the layouts before ECO 3.
for revision in base final; do
    step "layout@$revision" make --no-print-directory final handoff REV=$revision THREADS="$threads"
    step "unmended-parasitics@$revision" make --no-print-directory unmended-parasitics REV=$revision THREADS="$threads"
    sign_off $revision
    step "check-floorplan@$revision" make --no-print-directory check-floorplan REV=$revision
    step "check-spares-fails@$revision" make --no-print-directory check-spares-fails REV=$revision
done
step "reset-window-fails@base" make --no-print-directory reset-window-fails REV=base THREADS="$threads"

# Edit each release layout for ECO 1, then ECO 3, and sign off the result against the same limits
for revision in base_eco1 final_eco1; do
    step "synthesis-compare@$revision" make --no-print-directory synthesis-compare REV=$revision THREADS="$threads"
    step "synthesis-compare-fails@$revision" make --no-print-directory synthesis-compare-fails REV=$revision
    step "eco@$revision" make --no-print-directory eco handoff REV=$revision THREADS="$threads"
    step "unmended-parasitics@$revision" make --no-print-directory unmended-parasitics REV=$revision THREADS="$threads"
    sign_off $revision
    step "abstract-compare@$revision" make --no-print-directory abstract-compare REV=$revision
    step "abstract-compare-fails@$revision" make --no-print-directory abstract-compare-fails REV=$revision
    step "eco-paths@$revision" make --no-print-directory eco-paths REV=$revision THREADS="$threads"
    step "eco-paths-fails@$revision" make --no-print-directory eco-paths-fails REV=$revision THREADS="$threads"
done

# Make ECO 2 on each ECO 1 layout with its spare cells alone, then ECO 3, and sign off the result
for revision in base_eco2 final_eco2; do
    step "eco@$revision" make --no-print-directory eco handoff REV=$revision THREADS="$threads"
    sign_off $revision
    step "abstract-compare@$revision" make --no-print-directory abstract-compare REV=$revision
    step "abstract-compare-fails@$revision" make --no-print-directory abstract-compare-fails REV=$revision
    step "eco-paths@$revision" make --no-print-directory eco-paths REV=$revision THREADS="$threads"
    step "eco-paths-fails@$revision" make --no-print-directory eco-paths-fails REV=$revision THREADS="$threads"
done

# Lay out the fast grade from its netlist in the base outline, with its routed ECO, and sign it off
step "layout@fast" make --no-print-directory final handoff REV=fast THREADS="$threads"
sign_off fast
step "check-floorplan@fast" make --no-print-directory check-floorplan REV=fast
step "check-spares-fails@fast" make --no-print-directory check-spares-fails REV=fast
step "path-classes@fast" make --no-print-directory path-classes REV=fast CLASS_STAGE=final
step "abstract-compare@fast" make --no-print-directory abstract-compare REV=fast
step "abstract-compare-fails@fast" make --no-print-directory abstract-compare-fails REV=fast
step "sram-reads@fast" make --no-print-directory sram-reads REV=fast
step "sram-reads-fails@fast" make --no-print-directory sram-reads-fails REV=fast
step "iq-swap-seeds@fast" make --no-print-directory iq-swap-seeds THREADS="$threads"
step "fast-rtl-equivalence" make --no-print-directory fast-rtl-equivalence THREADS="$threads"
step "fast-rtl-equivalence-fails" make --no-print-directory fast-rtl-equivalence-fails THREADS="$threads"

# Lay out the low-power fast grade in the same way, and sign it off against its power goal
step "layout@fast_lp" make --no-print-directory final handoff REV=fast_lp THREADS="$threads"
sign_off fast_lp
step "check-floorplan@fast_lp" make --no-print-directory check-floorplan REV=fast_lp
step "check-spares-fails@fast_lp" make --no-print-directory check-spares-fails REV=fast_lp
step "path-classes@fast_lp" make --no-print-directory path-classes REV=fast_lp CLASS_STAGE=final
step "abstract-compare@fast_lp" make --no-print-directory abstract-compare REV=fast_lp
step "abstract-compare-fails@fast_lp" make --no-print-directory abstract-compare-fails REV=fast_lp
step "sram-reads@fast_lp" make --no-print-directory sram-reads REV=fast_lp
step "sram-reads-fails@fast_lp" make --no-print-directory sram-reads-fails REV=fast_lp
step "power-breakdown@fast" make --no-print-directory power-breakdown REV=fast
step "power-breakdown@fast_lp" make --no-print-directory power-breakdown REV=fast_lp
step "power-breakdown-fails@fast_lp" make --no-print-directory power-breakdown-fails REV=fast_lp
step "fast-lp-rtl-equivalence" make --no-print-directory fast-lp-rtl-equivalence THREADS="$threads"
step "fast-lp-enable-proof" make --no-print-directory fast-lp-enable-proof THREADS="$threads"
step "fast-lp-enable-proof-fails" make --no-print-directory fast-lp-enable-proof-fails THREADS="$threads"
step "iq-swap-seeds-fast-lp" make --no-print-directory iq-swap-seeds-fast-lp THREADS="$threads"

# Power of the low-power fast grade over the workload's stream window
step "stream-power@fast_lp" make --no-print-directory stream-power REV=fast_lp THREADS="$threads"
step "stream-power-fails@fast_lp" make --no-print-directory stream-power-fails REV=fast_lp THREADS="$threads"

# The project's own power and IR drop on the workload run simulated on the netlist, held to sign-off's
# figures on the low-power fast grade, and run on compact as well
step "own-power@fast_lp" make --no-print-directory own-power own-power-fails REV=fast_lp THREADS="$threads"
step "own-ir@fast_lp" make --no-print-directory own-ir own-ir-fails REV=fast_lp THREADS="$threads"

# Lay out the compact derivative in its own outline, and sign it off against its area and power goals
step "layout@compact" make --no-print-directory final handoff REV=compact THREADS="$threads"
sign_off compact
step "check-floorplan@compact" make --no-print-directory check-floorplan REV=compact
step "check-floorplan-fails@compact" make --no-print-directory check-floorplan-fails REV=compact
step "check-spares-fails@compact" make --no-print-directory check-spares-fails REV=compact
step "pin-compare@compact" make --no-print-directory pin-compare REV=compact PIN_STAGE=final
step "pin-compare-fails@compact" make --no-print-directory pin-compare-fails REV=compact
step "path-classes@compact" make --no-print-directory path-classes REV=compact CLASS_STAGE=final
step "sram-reads@compact" make --no-print-directory sram-reads REV=compact
step "own-power@compact" make --no-print-directory own-power own-power-fails REV=compact THREADS="$threads"
step "own-ir@compact" make --no-print-directory own-ir own-ir-fails REV=compact THREADS="$threads"
step "compact-enable-proof" make --no-print-directory compact-enable-proof THREADS="$threads"
step "compact-enable-proof-fails" make --no-print-directory compact-enable-proof-fails THREADS="$threads"
step "pair-bench" make --no-print-directory pair-bench
step "pair-bench-fails" make --no-print-directory pair-bench-fails
step "coef-store-test" make --no-print-directory coef-store-test
step "coef-store-test-fails" make --no-print-directory coef-store-test-fails
step "reset-write-test" make --no-print-directory reset-write-test
step "reset-write-test-fails" make --no-print-directory reset-write-test-fails
step "iq-swap-seeds-compact" make --no-print-directory iq-swap-seeds-compact THREADS="$threads"

# Outline attempts around the base netlist, and the routed usage of the base floorplan's regions
step "outline-attempts@base" make --no-print-directory outline-attempts REV=base THREADS="$threads"
step "outline-attempts-fails@base" make --no-print-directory outline-attempts-fails REV=base THREADS="$threads"
step "region-usage@base" make --no-print-directory region-usage REV=base
step "region-usage-fails@base" make --no-print-directory region-usage-fails REV=base

# Bench checks beyond sign-off: four-state runs, other clock periods, hand mutants and the SRAM models
for revision in base final base_eco1 final_eco1 base_eco2 final_eco2 fast fast_lp compact; do
    step "bench-4state@$revision" make --no-print-directory bench-4state REV=$revision
done
step "bench-clocks" make --no-print-directory bench-clocks THREADS="$threads"
step "hand-mutants" make --no-print-directory hand-mutants
step "hand-mutants-fails" make --no-print-directory hand-mutants-fails
step "sram-models-check" make --no-print-directory sram-models-check THREADS="$threads"
step "mutant-proofs" make --no-print-directory -j4 mutant-proofs mutant-proofs-final mutant-proofs-eco \
    mutant-proofs-reach mutant-proofs-reach-eco
step "mutant-proofs-fail" make --no-print-directory mutant-proofs-fail
step "mutant-proofs-fast" make --no-print-directory -j4 mutant-proofs-fast mutant-proofs-reach-fast
step "mutant-proofs-fast-fail" make --no-print-directory mutant-proofs-fast-fail
step "mutant-proofs-fast-lp" make --no-print-directory -j4 mutant-proofs-fast-lp mutant-proofs-reach-fast-lp
step "mutant-proofs-fast-lp-fail" make --no-print-directory mutant-proofs-fast-lp-fail
step "mutant-proofs-compact" make --no-print-directory -j4 mutant-proofs-compact

keys=$(tr ' ' '\n' <<< "$open_keys" | sed '/^$/d' | sort -u)
echo "$opened open results over the steps, under $(sed '/^$/d' <<< "$keys" | wc -l) of the $(grep -c . <<< "$pending_keys") rows of signoff/pending:" $keys
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
