#!/usr/bin/env python3
# Own power of the final layout by class

import argparse
import json
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402
import stream_power  # noqa: E402

from power_breakdown import CLASSES, Failure, need  # noqa: E402

# The clock classes do not depend on the SRAM models' read data, so they must agree closely
CLOCK_CLASSES = ("sram_fixed", "sram_clock", "clock")
CLOCK_TOLERANCE_PCT = 0.5


def read_limits(path):
    with open(need(Path(path)), "rb") as handle:
        limits = tomllib.load(handle)
    fixed = {cell: float(value) for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}
    goal = next((item.get("max") for item in limits.get("goal", []) if item.get("figure") == "power_mw"), None)
    return fixed, goal


def percent(value, reference):
    return 100.0 * (value - reference) / reference if reference else float("inf")


def main():
    parser = argparse.ArgumentParser(description="Own power of the final layout by class")
    parser.add_argument("--activity", required=True, help="activity.json of the simulated windows")
    parser.add_argument("--workload-table", required=True)
    parser.add_argument("--stream-table", required=True)
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw] and the power_mw goal")
    parser.add_argument("--signoff-run", help="sign-off output folder to compare the whole workload with")
    parser.add_argument("--signoff-report", help="sign-off report whose bench figures give the stream window")
    parser.add_argument("--stream-reference-mw", type=float, help="sign-off's power over the stream window")
    parser.add_argument("--tolerance-pct", type=float, default=3.0)
    arguments = parser.parse_args()
    failures = []

    try:
        windows = json.loads(need(Path(arguments.activity)).read_text())
        fixed, goal = read_limits(arguments.limits)
        tables = {"workload": breakdown.read_instances(Path(arguments.workload_table)),
                  "stream": breakdown.read_instances(Path(arguments.stream_table))}

        # Split both tables with each SRAM's fixed power
        parts = {}
        for name, rows in tables.items():
            present = {cell for _, cell, *_ in rows if cell.startswith("sky130_sram_")}
            missing = sorted(present - set(fixed))
            if missing:
                raise Failure(f"{arguments.limits}: no fixed power for {', '.join(missing)}")
            parts[name], macros = stream_power.split(rows, fixed)
        listed = ", ".join(f"{count} x {cell} at {fixed[cell]:.1f} mW" for cell, count in sorted(macros.items()))
        print(f"Macros: {sum(macros.values())} ({listed})")
        print(f"Whole workload: 0.0 to {windows['workload_ns']:.1f} ns; stream window: "
              f"{windows['stream_start_ns']:.1f} to {windows['stream_end_ns']:.1f} ns")
        print(f"Net time at X: {100 * windows['workload_x_share']:.2f}% of the whole workload, "
              f"{100 * windows['stream_x_share']:.2f}% of the stream window")

        # The window must be the one that sign-off's bench run of the same layout printed
        if arguments.signoff_report:
            figures = json.loads(need(Path(arguments.signoff_report)).read_text())["figures"]
            for name in ("stream_start_ns", "stream_end_ns"):
                printed = figures.get(f"bench_{name}")
                print(f"Sign-off bench_{name}: {printed}, simulated here: {windows[name]:.1f}")
                if printed is None or abs(printed - windows[name]) > 0.5:
                    failures.append(f"{name} is {windows[name]:.1f} ns here and {printed} in sign-off's bench figures")

        signoff = None
        if arguments.signoff_run:
            run = Path(arguments.signoff_run)
            signoff_rows = breakdown.read_instances(run / "power" / "instances.tsv")
            signoff, _ = stream_power.split(signoff_rows, fixed)
            signoff_total = json.loads(need(run / "report.json").read_text())["figures"]["power_mw"]

        # Classes of both windows, and sign-off's of the whole workload where given
        print()
        header = f"{'Class (mW, tt_025C_1v80)':28} {'Workload':>10} {'Stream':>10}"
        if signoff:
            header += f" {'Sign-off':>10} {'Difference':>11}"
        print(header)
        totals = {name: sum(values.values()) for name, values in parts.items()}
        for key, label in CLASSES:
            line = f"{label:28} {parts['workload'][key]:10.3f} {parts['stream'][key]:10.3f}"
            if signoff:
                difference = parts["workload"][key] - signoff[key]
                line += f" {signoff[key]:10.3f} {difference:+11.3f}"
                if key in CLOCK_CLASSES and abs(difference) > CLOCK_TOLERANCE_PCT / 100 * max(signoff[key], 1.0):
                    failures.append(f"{label}: {parts['workload'][key]:.3f} mW against sign-off's "
                                    f"{signoff[key]:.3f} mW, over {CLOCK_TOLERANCE_PCT}%")
            print(line)
        line = f"{'Total':28} {totals['workload']:10.3f} {totals['stream']:10.3f}"
        if signoff:
            line += f" {signoff_total:10.3f} {totals['workload'] - signoff_total:+11.3f}"
        print(line)
        for name in ("workload", "stream"):
            values = parts[name]
            cells = totals[name] - values["sram_fixed"] - values["sram_clock"] - values["sram_other"]
            print(f"Standard cells, {name}: {cells:.3f} mW")

        # Totals against sign-off's figures
        print()
        checks = []
        if signoff:
            checks.append(("whole workload", totals["workload"], signoff_total))
        if arguments.stream_reference_mw is not None:
            checks.append(("stream window", totals["stream"], arguments.stream_reference_mw))
        for label, value, reference in checks:
            difference = percent(value, reference)
            print(f"Against sign-off, {label}: {value:.3f} mW here, {reference:.3f} mW from sign-off, "
                  f"{value - reference:+.3f} mW ({difference:+.2f}%, tolerance {arguments.tolerance_pct:.1f}%)")
            if abs(difference) > arguments.tolerance_pct:
                failures.append(f"{label}: {value:.3f} mW differs from sign-off's {reference:.3f} mW "
                                f"by {difference:+.2f}%, over {arguments.tolerance_pct:.1f}%")

        # The goal applies to the sustained workload
        if goal is not None:
            verdict = "met" if totals["workload"] <= goal else "NOT MET"
            print(f"Goal power_mw at most {goal:.1f} mW on the whole workload: {totals['workload']:.3f} mW, {verdict}")
        else:
            print("Goal power_mw: none in the limits")
    except Failure as failure:
        failures.append(str(failure))

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"Own power FAIL: {len(failures)} findings")
        return 1
    print(f"Own power PASS: {totals['workload']:.3f} mW on the whole workload, {totals['stream']:.3f} mW over the stream window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
