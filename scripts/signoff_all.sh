#!/usr/bin/env bash
# Limpet-SFB sign-off of every revision from a clean build
set -uo pipefail
cd "$(dirname "$0")/.."

# Share THREADS, the run's total, among the four lanes of layouts, unless LANE_THREADS gives each
# lane's own; the lane of proofs from power-up runs single-threaded proofs of its own
lanes=(base final grades compact reach)
total_threads=${THREADS:-16}
lane_threads=${LANE_THREADS:-$((total_threads / 4))}
[ "$lane_threads" -ge 1 ] || lane_threads=1
# Give every command the lane's threads, also the makes and tools that read them from the
# environment. The make that started this script hands its own THREADS (and its job server) on to
# every make through MAKEFLAGS, where it would override the lane's, so its flags are dropped.
export THREADS=$lane_threads OMP_NUM_THREADS=$lane_threads
unset MAKEFLAGS MFLAGS

# Rehearse the run under SIGNOFF_ALL_DRY=1: each step only shows its command and takes 0 to 2 s,
# and the steps named in SIGNOFF_ALL_DRY_FAIL fail. The logs go to a folder of their own, so that a
# rehearsal never removes a real run's.
dry=${SIGNOFF_ALL_DRY:-}
dry_fail=" ${SIGNOFF_ALL_DRY_FAIL:-} "
out=build/signoff_all
poll=10
if [ -n "$dry" ]; then
    out=build/signoff_all_dry
    poll=0.2
fi
marks=$out/lanes
rm -rf "$out"
mkdir -p "$marks"
pending_keys=$(sed -n 's/^\([A-Za-z0-9_]*\)[[:space:]].*/\1/p' signoff/pending 2>/dev/null)
lane=prepare
lane_groups=()

# Print a line of the run, with the time and the lane
say() {
    printf '[%s] %-7s %s\n' "$(date +%T)" "$lane" "$*"
}

# Stand in for a step whose awaited step of another lane did not pass
not_run() {
    echo "Not run: it needs $1 of another lane, which did not pass"
    return 1
}

# Show a step's command in place of running it, in a dry run, and fail it if SIGNOFF_ALL_DRY_FAIL names it
rehearse() {
    local name=$1
    shift
    echo "Dry run: $*"
    sleep $((RANDOM % 3))
    if [[ $dry_fail == *" $name "* ]]; then
        echo "Dry run: failed, as SIGNOFF_ALL_DRY_FAIL asks"
        return 1
    fi
}

# Run one step in the foreground of its lane, its output in its own log, and record its result in
# the lane's file: PASS, OPEN or FAIL, the name, the open results and their keys in signoff/pending.
# The step's markers tell the other lanes that it has ended and whether it passed.
step() {
    local name=$1 key log=$out/$1.log opens keys text
    shift
    key=${name%%@*}
    key=${key//-/_}
    if [ -n "$dry" ] && [ "$1" != not_run ]; then
        set -- rehearse "$name" "$@"
    fi
    say "$name"
    if "$@" > "$log" 2>&1; then
        opens=$(grep -h '^OPEN: ' "$log" | sort -u)
        keys=$(grep -ho '^OPEN: .*(listed in signoff/pending as [A-Za-z0-9_:*-]*)' "$log" | sed 's/.* as \(.*\))$/\1/' | sort -u)
        printf 'PASS\t%s\t%s\t%s\n' "$name" "$(grep -c . <<< "$opens")" "$(paste -s -d ' ' <<< "$keys")" >> "$marks/$lane.results"
        touch "$marks/$name.passed"
        text=$(say "PASS  $name")
        [ -z "$opens" ] || text+=$'\n'$(sed 's/^/      /' <<< "$opens")
    elif grep -qx "$key" <<< "$pending_keys"; then
        printf 'OPEN\t%s\t1\t%s\n' "$name" "$key" >> "$marks/$lane.results"
        text=$(say "OPEN  $name (listed in signoff/pending as $key)")
    else
        printf 'FAIL\t%s\t0\t\n' "$name" >> "$marks/$lane.results"
        text=$(say "FAIL  $name (log: $out/$name.log)")$'\n'$(tail -n 15 "$log" | sed 's/^/      /')
    fi
    touch "$marks/$name.done"
    printf '%s\n' "$text"
}

# Wait until a step of another lane has ended, and succeed if it passed. The end of that lane ends
# the wait too, so that no lane waits for ever on a step that was never run.
await() {
    local owner=$1 name=$2
    if [ ! -e "$marks/$name.done" ] && [ ! -e "$marks/$owner.ended" ]; then
        say "waits for $name of the $owner lane"
        until [ -e "$marks/$name.done" ] || [ -e "$marks/$owner.ended" ]; do
            sleep "$poll"
        done
    fi
    [ -e "$marks/$name.passed" ]
}

# Run a step once the step of another lane that it reads the build of (LANE:STEP, or - for none) has
# passed, or fail it unrun
needs() {
    local awaited=$1
    shift
    if [ "$awaited" = - ] || await "${awaited%%:*}" "${awaited#*:}"; then
        step "$@"
    else
        step "$1" not_run "${awaited#*:}"
    fi
}

# Sign off a built layout, and run the project's own checks on it. A second argument LANE:STEP names
# the step of another lane whose layout the sign-off compares with.
sign_off() {
    local revision=$1 awaited=${2:--} flow=build/flow/$1 config="signoff/limpet_sfb.toml -D variant=$1"
    if [ "$revision" = fast ] || [ "$revision" = fast_lp ] || [ "$revision" = compact ]; then
        config=signoff/limpet_sfb_$revision.toml
    fi
    needs "$awaited" "signoff@$revision" signoff run $config -j "$lane_threads" --out build/signoff/limpet_sfb-$revision
    step "port-budgets@$revision" make --no-print-directory port-budgets REV=$revision
    step "reset-window@$revision" make --no-print-directory reset-window REV=$revision THREADS="$lane_threads"
    step "scan-sim@$revision" make --no-print-directory scan-sim REV=$revision SIM_NETLIST=$flow/final.def
    step "reset-xcheck@$revision" make --no-print-directory reset-xcheck REV=$revision SIM_NETLIST=$flow/final.def
    step "clock-report@$revision" make --no-print-directory clock-report REV=$revision
    step "view-check@$revision" make --no-print-directory view-check REV=$revision
    step "view-check-fails@$revision" make --no-print-directory view-check-fails REV=$revision
    step "wrapper-timing@$revision" make --no-print-directory wrapper-timing REV=$revision THREADS="$lane_threads"
    step "wrapper-timing-fails@$revision" make --no-print-directory wrapper-timing-fails REV=$revision THREADS="$lane_threads"
    step "check-placement@$revision" make --no-print-directory check-placement REV=$revision
}

# Build a release revision with ECO 3 and sign it off; the ECO 1 edits time their changes with the
# parasitics of the layout before ECO 3. The final revision names the base layout's step, which its
# sign-off compares with.
release() {
    local revision=$1 awaited=${2:--}
    step "layout@$revision" make --no-print-directory final handoff REV=$revision THREADS="$lane_threads"
    step "unmended-parasitics@$revision" make --no-print-directory unmended-parasitics REV=$revision THREADS="$lane_threads"
    sign_off $revision "$awaited"
    step "check-floorplan@$revision" make --no-print-directory check-floorplan REV=$revision
    step "check-spares-fails@$revision" make --no-print-directory check-spares-fails REV=$revision
}

# Edit a release layout for ECO 1, then ECO 3, and sign off the result against the same limits. The
# comparison that must fail reads the other release revision's netlist, so it waits for the layout
# step (LANE:STEP) that synthesizes it.
eco1() {
    local revision=$1 other=$2
    step "synthesis-compare@$revision" make --no-print-directory synthesis-compare REV=$revision THREADS="$lane_threads"
    needs "$other" "synthesis-compare-fails@$revision" make --no-print-directory synthesis-compare-fails REV=$revision
    step "eco@$revision" make --no-print-directory eco handoff REV=$revision THREADS="$lane_threads"
    step "unmended-parasitics@$revision" make --no-print-directory unmended-parasitics REV=$revision THREADS="$lane_threads"
    sign_off $revision
    step "abstract-compare@$revision" make --no-print-directory abstract-compare REV=$revision
    step "abstract-compare-fails@$revision" make --no-print-directory abstract-compare-fails REV=$revision
    step "eco-paths@$revision" make --no-print-directory eco-paths REV=$revision THREADS="$lane_threads"
    step "eco-paths-fails@$revision" make --no-print-directory eco-paths-fails REV=$revision THREADS="$lane_threads"
}

# Make ECO 2 on an ECO 1 layout with its spare cells alone, then ECO 3, and sign off the result
eco2() {
    local revision=$1
    step "eco@$revision" make --no-print-directory eco handoff REV=$revision THREADS="$lane_threads"
    sign_off $revision
    step "abstract-compare@$revision" make --no-print-directory abstract-compare REV=$revision
    step "abstract-compare-fails@$revision" make --no-print-directory abstract-compare-fails REV=$revision
    step "eco-paths@$revision" make --no-print-directory eco-paths REV=$revision THREADS="$lane_threads"
    step "eco-paths-fails@$revision" make --no-print-directory eco-paths-fails REV=$revision THREADS="$lane_threads"
}

# Build and sign off the base revision and its ECO 1 and ECO 2 layouts, then try the outlines around
# its netlist
lane_base() {
    release base
    step "reset-window-fails@base" make --no-print-directory reset-window-fails REV=base THREADS="$lane_threads"
    step "reset-window-netlist@base" make --no-print-directory reset-window-netlist reset-window-netlist-fails REV=base THREADS="$lane_threads"
    eco1 base_eco1 final:layout@final
    eco2 base_eco2

    # Outline attempts around the base netlist, and the routed usage of the base floorplan's regions
    step "outline-attempts@base" make --no-print-directory outline-attempts REV=base THREADS="$lane_threads"
    step "outline-attempts-fails@base" make --no-print-directory outline-attempts-fails REV=base THREADS="$lane_threads"
    step "region-usage@base" make --no-print-directory region-usage REV=base
    step "region-usage-fails@base" make --no-print-directory region-usage-fails REV=base
}

# Build and sign off the final revision, which is compared with the base layout, and its ECO layouts
lane_final() {
    release final base:layout@base
    eco1 final_eco1 base:layout@base
    eco2 final_eco2
}

# Lay out the fast grade from its netlist in the base outline, with its routed ECO, and sign it off
# against the base layout; then the low-power fast grade and its power
lane_grades() {
    step "layout@fast" make --no-print-directory final handoff REV=fast THREADS="$lane_threads"
    sign_off fast base:layout@base
    step "check-floorplan@fast" make --no-print-directory check-floorplan REV=fast
    step "check-spares-fails@fast" make --no-print-directory check-spares-fails REV=fast
    step "path-classes@fast" make --no-print-directory path-classes REV=fast CLASS_STAGE=final
    step "abstract-compare@fast" make --no-print-directory abstract-compare REV=fast
    step "abstract-compare-fails@fast" make --no-print-directory abstract-compare-fails REV=fast
    step "sram-reads@fast" make --no-print-directory sram-reads REV=fast
    step "sram-reads-fails@fast" make --no-print-directory sram-reads-fails REV=fast
    step "iq-swap-seeds@fast" make --no-print-directory iq-swap-seeds THREADS="$lane_threads"
    step "fast-rtl-equivalence" make --no-print-directory fast-rtl-equivalence THREADS="$lane_threads"
    step "fast-rtl-equivalence-fails" make --no-print-directory fast-rtl-equivalence-fails THREADS="$lane_threads"

    # Lay out the low-power fast grade in the same way, and sign it off against its power goal
    step "layout@fast_lp" make --no-print-directory final handoff REV=fast_lp THREADS="$lane_threads"
    sign_off fast_lp base:layout@base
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
    step "fast-lp-rtl-equivalence" make --no-print-directory fast-lp-rtl-equivalence THREADS="$lane_threads"
    step "fast-lp-enable-proof" make --no-print-directory fast-lp-enable-proof THREADS="$lane_threads"
    step "fast-lp-enable-proof-fails" make --no-print-directory fast-lp-enable-proof-fails THREADS="$lane_threads"
    step "iq-swap-seeds-fast-lp" make --no-print-directory iq-swap-seeds-fast-lp THREADS="$lane_threads"

    # Power of the low-power fast grade over the workload's stream window
    step "stream-power@fast_lp" make --no-print-directory stream-power REV=fast_lp THREADS="$lane_threads"
    step "stream-power-fails@fast_lp" make --no-print-directory stream-power-fails REV=fast_lp THREADS="$lane_threads"

    # The project's own power and IR drop on the workload run simulated on the netlist, held to
    # sign-off's figures on the low-power fast grade
    step "own-power@fast_lp" make --no-print-directory own-power own-power-fails REV=fast_lp THREADS="$lane_threads"
    step "own-ir@fast_lp" make --no-print-directory own-ir own-ir-fails REV=fast_lp THREADS="$lane_threads"
}

# Lay out the compact derivative in its own outline and sign it off against its area and power goals;
# then run the unit and bench checks of every revision and the mutant proofs
lane_compact() {
    step "layout@compact" make --no-print-directory final handoff REV=compact THREADS="$lane_threads"
    sign_off compact
    step "check-floorplan@compact" make --no-print-directory check-floorplan REV=compact
    step "check-floorplan-fails@compact" make --no-print-directory check-floorplan-fails REV=compact
    step "check-spares-fails@compact" make --no-print-directory check-spares-fails REV=compact
    step "path-classes@compact" make --no-print-directory path-classes REV=compact CLASS_STAGE=final
    step "sram-reads@compact" make --no-print-directory sram-reads REV=compact
    step "own-power@compact" make --no-print-directory own-power own-power-fails REV=compact THREADS="$lane_threads"
    step "own-ir@compact" make --no-print-directory own-ir own-ir-fails REV=compact THREADS="$lane_threads"
    step "compact-enable-proof" make --no-print-directory compact-enable-proof THREADS="$lane_threads"
    step "compact-enable-proof-fails" make --no-print-directory compact-enable-proof-fails THREADS="$lane_threads"
    step "pair-bench" make --no-print-directory pair-bench
    step "pair-bench-fails" make --no-print-directory pair-bench-fails
    step "coef-store-test" make --no-print-directory coef-store-test
    step "coef-store-test-fails" make --no-print-directory coef-store-test-fails
    step "reset-write-test" make --no-print-directory reset-write-test
    step "reset-write-test-fails" make --no-print-directory reset-write-test-fails
    step "iq-swap-seeds-compact" make --no-print-directory iq-swap-seeds-compact THREADS="$lane_threads"

    # Bench checks beyond sign-off: four-state runs, other clock periods, hand mutants and the SRAM models
    local revision
    for revision in base final base_eco1 final_eco1 base_eco2 final_eco2 fast fast_lp compact; do
        step "bench-4state@$revision" make --no-print-directory bench-4state REV=$revision
    done
    step "bench-clocks" make --no-print-directory bench-clocks THREADS="$lane_threads"
    step "hand-mutants" make --no-print-directory hand-mutants
    step "hand-mutants-fails" make --no-print-directory hand-mutants-fails
    step "sram-models-check" make --no-print-directory sram-models-check THREADS="$lane_threads"
    step "mutant-proofs" make --no-print-directory -j4 mutant-proofs mutant-proofs-final mutant-proofs-eco
    step "mutant-proofs-fail" make --no-print-directory mutant-proofs-fail
    step "mutant-proofs-fast" make --no-print-directory -j4 mutant-proofs-fast
    step "mutant-proofs-fast-fail" make --no-print-directory mutant-proofs-fast-fail
    step "mutant-proofs-fast-lp" make --no-print-directory -j4 mutant-proofs-fast-lp
    step "mutant-proofs-fast-lp-fail" make --no-print-directory mutant-proofs-fast-lp-fail
    step "mutant-proofs-compact" make --no-print-directory -j4 mutant-proofs-compact

    # Compare the compact pins with the low-power fast grade's final layout, last, since the grades
    # lane builds that layout late
    needs grades:layout@fast_lp "pin-compare@compact" make --no-print-directory pin-compare REV=compact PIN_STAGE=final
    needs grades:layout@fast_lp "pin-compare-fails@compact" make --no-print-directory pin-compare-fails REV=compact
}

# Prove from power-up that the response register's load condition changes no port, in every
# revision. Each proof is one thread and takes up to its time limit, five at a time.
lane_reach() {
    step "mutant-proofs-reach" make --no-print-directory -k -j5 mutant-proofs-reach mutant-proofs-reach-eco \
        mutant-proofs-reach-fast mutant-proofs-reach-fast-lp mutant-proofs-reach-compact
}

# Stop every lane with all its commands when the run is stopped: the lanes run in process groups
# of their own, which an interrupt at the terminal does not reach
stop() {
    trap - INT TERM HUP
    lane=run
    say "stopped; ending the lanes"
    local group
    for group in "${lane_groups[@]}"; do
        kill -TERM -- "-$group" 2> /dev/null
    done
    exit 130
}
trap stop INT TERM HUP

if [ -n "$dry" ]; then
    say "dry run: no step runs; the steps that fail: ${SIGNOFF_ALL_DRY_FAIL:-none}"
fi
say "sign-off in ${#lanes[@]} lanes of $lane_threads threads, logs in $out"

# Make the patched source copies of every revision and the run-time copies of the SRAM views and the
# cell abstracts once, before the lanes, whose makes would otherwise make them side by side. The
# Makefile's own variables name the run-time copies, which have no target of their own. The lanes
# run after a failed prepare step too: the steps that need what it failed to make try it again, and
# fail.
step "prepare-sources" make --no-print-directory eco3-sources
step "prepare-libraries" make --no-print-directory -f Makefile -f - prepare-libraries \
    <<< 'prepare-libraries: $(SRAM_LIBS) $(SRAM_LEFS) $(CELL_LEF)'

# Run the lanes side by side, each in a process group of its own; the end of a lane ends the waits
# of the others on it
set -m
for lane in "${lanes[@]}"; do
    (
        trap 'touch "$marks/$lane.ended"' EXIT
        "lane_$lane"
        say "lane ended: $(awk -F '\t' '{steps[$1]++}
            END {printf "%d passed, %d open, %d failed", steps["PASS"], steps["OPEN"], steps["FAIL"]}' "$marks/$lane.results")"
    ) < /dev/null &
    lane_groups+=($!)
done
set +m
lane=run

# Wait for every lane; one that broke off before its end has left steps unrun, and counts as a failure
broken=0
for index in "${!lanes[@]}"; do
    if ! wait "${lane_groups[$index]}"; then
        say "the ${lanes[$index]} lane broke off before its end"
        broken=$((broken + 1))
    fi
done

# Total the lanes' results
read -r passed failed opened < <(awk -F '\t' '$1 == "PASS" {passed++} $1 == "FAIL" {failed++} {opened += $3}
    END {print passed + 0, failed + 0, opened + 0}' "$marks"/*.results)
failed=$((failed + broken))
keys=$(cut -f4 "$marks"/*.results | tr ' ' '\n' | sed '/^$/d' | sort -u)
listed=$(paste -s -d ' ' <<< "$keys")
say "all lanes ended${dry:+ (dry run: no step ran)}"
echo "$opened open results over the steps, under $(grep -c . <<< "$keys") of the $(grep -c . <<< "$pending_keys") rows of signoff/pending:${listed:+ $listed}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
