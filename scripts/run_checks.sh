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

# Wait for every check and count the results
collect() {
    wait
    for rc_file in "$out"/*.rc; do
        local name
        name=$(basename "$rc_file" .rc)
        if [ "$(cat "$rc_file")" = 0 ]; then
            passed=$((passed + 1))
            echo "PASS  $name"
        else
            failed=$((failed + 1))
            echo "FAIL  $name (log: $out/$name.log)"
            tail -n 25 "$out/$name.log" | sed 's/^/      /'
        fi
    done
}

# Bench, design rules and mutants on the RTL of both revisions
start function-base signoff run signoff/limpet_sfb.toml -D variant=base --only lock,design,bench,mutants --out build/checks/signoff-base
start function-final signoff run signoff/limpet_sfb.toml -D variant=final --only design,bench --out build/checks/signoff-final

# Flow through global placement, equivalence, early sign-off and floorplan rules
start flow-base make --no-print-directory ci-flow REV=base THREADS="$threads"

collect
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
