#!/usr/bin/env python3
# Port budget slacks from a sign-off run

import re
import sys
from pathlib import Path

GROUPS = [
    ("West inputs", "input", r"in_(valid|start|i\[\d+\]|q\[\d+\])", "5.1 ns"),
    ("in_ready", "output", r"in_ready", "5.1 ns"),
    ("East outputs", "output", r"out_(valid|i\[\d+\]|q\[\d+\])", "6.6 ns"),
    ("Ring inputs", "input", r"ring_in_(start|data\[\d+\])", "18 ns"),
    ("Ring outputs", "output", r"ring_out_(start|data\[\d+\])", "18 ns"),
]


# Worst setup and hold slack of the paths that start or end at each group's ports
def port_slacks(table):
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        kind, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
        check = "setup" if "setup" in kind else "hold" if "hold" in kind else None
        if check is None:
            continue
        for name, direction, pattern, _ in GROUPS:
            port = start if direction == "input" else end
            if re.fullmatch(pattern, port):
                key = (name, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, start, end)
    return worst


def main():
    run = Path(sys.argv[1])
    mode = sys.argv[2] if len(sys.argv) > 2 else "func"
    failures = 0
    print(f"Port budgets of {run} in {mode} mode")
    print(f"{'Ports':14} {'Budget':8} {'Corner':14} {'Setup':>8} {'Hold':>8}  Worst setup path")
    for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
        table = run / "timing" / mode / corner / "sta.tsv"
        if not table.exists():
            print(f"FAIL: no timing table {table}")
            failures += 1
            continue
        worst = port_slacks(table)
        for name, _, _, budget in GROUPS:
            setup = worst.get((name, "setup"))
            hold = worst.get((name, "hold"))
            if setup is None or hold is None:
                print(f"FAIL: {corner}: no setup or hold path at the {name.lower()}")
                failures += 1
                continue
            print(f"{name:14} {budget:8} {corner:14} {setup[0]:8.3f} {hold[0]:8.3f}  {setup[1]} to {setup[2]}")
    if failures:
        print(f"Port budgets FAIL: {failures} findings")
        return 1
    print("Port budgets read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
