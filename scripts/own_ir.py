#!/usr/bin/env python3
# Own static IR drop of the final layout

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402

from power_breakdown import Failure, need  # noqa: E402

PROJECT_DIR = Path(__file__).resolve().parent.parent
VOLTS = 1.8

started = time.monotonic()


def say(text):
    print(f"[{time.monotonic() - started:6.1f} s] {text}", flush=True)


def load_toml(path):
    with open(need(Path(path)), "rb") as handle:
        return tomllib.load(handle)


# Each instance's power in watts, with each SRAM's fixed power added
def write_powers(table, limits, path):
    fixed = {cell: float(mw) for cell, mw in limits.get("power", {}).get("macro_mw", {}).items()}
    total = 0.0
    with open(path, "w") as out:
        for name, cell, _, _, _, milliwatts in breakdown.read_instances(Path(table)):
            if cell.startswith("sky130_sram_"):
                if cell not in fixed:
                    raise Failure(f"no fixed power for macro {cell}")
                milliwatts += fixed[cell]
            out.write(f"{name}\t{milliwatts * 1e-3:.9g}\n")
            total += milliwatts
    return total


# Worst drop of the net: below the supply on VDD, above ground on VSS
def worst_drop(voltages, ground):
    worst = 0.0
    place = None
    with open(need(voltages)) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else VOLTS - volts
            if drop > worst:
                worst, place = drop, (row["Instance"], row["X location"], row["Y location"])
    return worst, place


def main():
    parser = argparse.ArgumentParser(description="Own static IR drop of the final layout")
    parser.add_argument("definition", help="final DEF of the layout")
    parser.add_argument("--table", required=True, help="instance power table of the activity to use")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw] and [limits] ir_drop_pct")
    parser.add_argument("--supply", required=True, help="configuration whose [power] lists the supply sources")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kit-tlef", required=True, help="kit technology LEF with the via resistances")
    parser.add_argument("--reference-pct", type=float, help="sign-off's ir_drop_pct to compare with")
    parser.add_argument("--tolerance-pct", type=float, default=0.1, help="allowed difference, in points of percent")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    try:
        limits = load_toml(arguments.limits)
        supply = load_toml(arguments.supply).get("power", {}).get("sources", {})
        limit_pct = limits.get("limits", {}).get("ir_drop_pct")
        powers = work / "powers.tsv"
        total = write_powers(arguments.table, limits, powers)
        say(f"Instance powers from {arguments.table}: {total:.3f} mW with the SRAMs' fixed power")

        worst = {}
        for net in ("VDD", "VSS"):
            if not supply.get(net):
                raise Failure(f"{arguments.supply}: no sources for {net}")
            sources = work / f"{net}.sources"
            sources.write_text("".join(f"{layer} {x} {y}\n" for layer, x, y in supply[net]))
            environment = {**os.environ, "IR_LEFS": " ".join(arguments.lef),
                           "IR_DEF": str(Path(arguments.definition).resolve()), "IR_KIT_TLEF": arguments.kit_tlef,
                           "IR_NET": net, "IR_VOLTAGE": str(VOLTS), "IR_POWERS": str(powers),
                           "IR_SOURCES": str(sources), "IR_VSRC": str(work / f"{net}.vsrc"),
                           "IR_VOLTAGES": str(work / f"{net}.voltage.csv")}
            (work / f"{net}.voltage.csv").unlink(missing_ok=True)
            say(f"Analysing {net} with {len(supply[net])} sources")
            log_path = work / f"{net}.log"
            with open(log_path, "w") as log:
                command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                           str(PROJECT_DIR / "scripts/own_ir.tcl")]
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
            text = log_path.read_text()
            for line in text.splitlines():
                if line.startswith("FAIL") or re.match(r"(Instance powers|Sources|Via resistance|Worstcase IR drop|"
                                                       r"Percentage drop|Total power|\[ERROR)", line):
                    print("    " + line)
            found = [line[6:] for line in text.splitlines() if line.startswith("FAIL: ")]
            if found:
                failures += found
                continue
            if result.returncode != 0:
                failures.append(f"{net}: the analysis ended with exit code {result.returncode} (log: {log_path})")
                continue
            drop, place = worst_drop(work / f"{net}.voltage.csv", net == "VSS")
            worst[net] = drop
            say(f"{net}: worst drop {drop * 1e3:.3f} mV ({100 * drop / VOLTS:.3f}% of {VOLTS} V) "
                f"at {place[0]} ({place[1]}, {place[2]})")

        if len(worst) == 2:
            net = max(worst, key=worst.get)
            percent = 100 * worst[net] / VOLTS
            print(f"Worst static IR drop: {percent:.3f}% ({worst[net] * 1e3:.3f} mV) on {net}; "
                  f"VDD {100 * worst['VDD'] / VOLTS:.3f}%, VSS {100 * worst['VSS'] / VOLTS:.3f}%")
            if limit_pct is not None:
                verdict = "met" if percent <= limit_pct else "NOT MET"
                print(f"Limit ir_drop_pct at most {limit_pct:.1f}%: {verdict}")
                if percent > limit_pct:
                    failures.append(f"worst drop {percent:.3f}% over the limit of {limit_pct:.1f}%")
            if arguments.reference_pct is not None:
                difference = percent - arguments.reference_pct
                print(f"Against sign-off: {percent:.3f}% here, {arguments.reference_pct:.3f}% from sign-off, "
                      f"{difference:+.3f} points (tolerance {arguments.tolerance_pct:.2f})")
                if abs(difference) > arguments.tolerance_pct:
                    failures.append(f"{percent:.3f}% differs from sign-off's {arguments.reference_pct:.3f}% "
                                    f"by {difference:+.3f} points")
            (work / "ir.json").write_text(json.dumps({"ir_drop_pct": percent, "vdd_pct": 100 * worst["VDD"] / VOLTS,
                                                      "vss_pct": 100 * worst["VSS"] / VOLTS, "power_mw": total},
                                                     indent=2) + "\n")
    except Failure as failure:
        failures.append(str(failure))

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"Own IR FAIL: {len(failures)} findings")
        return 1
    print("Own IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
