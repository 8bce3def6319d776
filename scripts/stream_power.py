#!/usr/bin/env python3
# Power over the stream window by class

import argparse
import filecmp
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as breakdown  # noqa: E402

from power_breakdown import CLASSES, Failure, need  # noqa: E402

TOLERANCE_MW = 0.01
TOLERANCE_NS = 0.5


def figures_of(run):
    report = json.loads(need(run / "report.json").read_text())
    return report.get("figures", report)


# Window that the activity run counted, and the stream figures that the same run printed
def read_window(run):
    command = need(run / "activity" / "run.log.cmd").read_text()
    bounds = {}
    for key in ("from", "to"):
        match = re.search(rf"\+so_{key}_ns=(\S+)", command)
        if not match:
            raise Failure(f"{run / 'activity' / 'run.log.cmd'}: no +so_{key}_ns, so the activity covers the whole run")
        bounds[key] = float(match.group(1))
    printed = {}
    for line in need(run / "activity" / "run.log").read_text().splitlines():
        match = re.match(r"FIGURE (stream_start_ns|stream_end_ns) (\S+)$", line)
        if match:
            printed[match.group(1)] = float(match.group(2))
    for name in ("stream_start_ns", "stream_end_ns"):
        if name not in printed:
            raise Failure(f"{run / 'activity' / 'run.log'}: the activity run printed no FIGURE {name}")
    return bounds["from"], bounds["to"], printed["stream_start_ns"], printed["stream_end_ns"]


# Add up the classes of one instance table, with each SRAM's fixed power
def split(rows, fixed):
    parts = defaultdict(float)
    macros = defaultdict(int)
    for name, cell, internal, switching, leakage, total in rows:
        kind = breakdown.classify(name, cell, fixed)
        if kind == "sram":
            if cell not in fixed:
                raise Failure(f"{name}: no fixed power for macro {cell}")
            parts["sram_fixed"] += fixed[cell]
            parts["sram_clock"] += internal
            parts["sram_other"] += switching + leakage
            macros[cell] += 1
        else:
            parts[kind] += total
    return parts, macros


def main():
    parser = argparse.ArgumentParser(description="Power over the stream window by class")
    parser.add_argument("stream_run", help="sign-off output folder of the run over the stream window")
    parser.add_argument("signoff_run", help="sign-off output folder of the whole workload")
    parser.add_argument("--stream-table", required=True, help="instance table computed on the window's activity")
    parser.add_argument("--workload-table", required=True, help="instance table computed on the whole workload's activity")
    parser.add_argument("--limits", required=True, help="limits file holding [power.macro_mw]")
    arguments = parser.parse_args()
    stream_run = Path(arguments.stream_run)
    signoff_run = Path(arguments.signoff_run)
    failures = []

    try:
        print(f"Stream power of {signoff_run}")
        print(f"Window activity from {stream_run}")

        # Check the window against the stream figures
        start, end, stream_start, stream_end = read_window(stream_run)
        print(f"Window counted: {start:.1f} to {end:.1f} ns ({end - start:.1f} ns)")
        print(f"Stream figures of the activity run: {stream_start:.1f} to {stream_end:.1f} ns")
        if end <= start:
            raise Failure(f"the window from {start:.1f} to {end:.1f} ns is empty")
        if abs(start - stream_start) > TOLERANCE_NS or abs(end - stream_end) > TOLERANCE_NS:
            failures.append("the window counted is not the stream window that the run printed")
        stream_figures = figures_of(stream_run)
        if abs(stream_figures.get("workload_ns", 0.0) - (end - start)) > TOLERANCE_NS:
            failures.append(f"sign-off's workload_ns of the window run is {stream_figures.get('workload_ns')}, "
                            f"not the window's {end - start:.1f} ns")
        signoff_figures = figures_of(signoff_run)
        for name, value in (("bench_stream_start_ns", stream_start), ("bench_stream_end_ns", stream_end)):
            if name in signoff_figures:
                print(f"Sign-off {name} of the whole run: {signoff_figures[name]:.1f} ns")
                if abs(signoff_figures[name] - value) > TOLERANCE_NS:
                    failures.append(f"{name} is {signoff_figures[name]:.1f} ns in the sign-off run, {value:.1f} ns in the window run")

        # Both runs must have simulated the same netlist
        if not filecmp.cmp(need(stream_run / "layout" / "final.v"), need(signoff_run / "layout" / "final.v"), shallow=False):
            raise Failure("the window run's layout/final.v differs from the sign-off run's")
        print("Netlist of the window run equals the sign-off run's")

        # Read both instance tables and sign-off's own
        stream_rows = breakdown.read_instances(Path(arguments.stream_table))
        workload_rows = breakdown.read_instances(Path(arguments.workload_table))
        signoff_rows = breakdown.read_instances(signoff_run / "power" / "instances.tsv")
        limits = argparse.Namespace(macro_mw=None, limits=arguments.limits)
        fixed = breakdown.macro_fixed(limits, signoff_rows)

        stream, macros = split(stream_rows, fixed)
        workload, _ = split(workload_rows, fixed)
        signoff, signoff_macros = split(signoff_rows, fixed)
        if macros != signoff_macros:
            failures.append(f"macros {dict(macros)} against sign-off's {dict(signoff_macros)}")
        listed = ", ".join(f"{count} x {cell} at {fixed[cell]:.1f} mW" for cell, count in sorted(macros.items()))
        print(f"Macros: {sum(macros.values())} ({listed})")

        # The SRAM clock class holds the macros' internal power, which must sit on clock pins alone
        pins = breakdown.internal_power_pins(signoff_run / "power" / "power.tcl", set(macros))
        for cell in sorted(macros):
            carriers = pins.get(cell)
            if not carriers or not all(clock for _, clock in carriers.values()):
                raise Failure(f"{cell}: internal power on pins that are not clocks")
            print(f"Internal power of {cell} on {', '.join(sorted(carriers))}")

        # Compare the classes
        stream_total = sum(stream.values())
        workload_total = sum(workload.values())
        signoff_total = sum(signoff.values())
        print()
        print(f"{'Class':28} {'Stream mW':>10} {'Workload mW':>12} {'Sign-off mW':>12}")
        for key, label in CLASSES:
            print(f"{label:28} {stream[key]:10.3f} {workload[key]:12.3f} {signoff[key]:12.3f}")
        print(f"{'Total':28} {stream_total:10.3f} {workload_total:12.3f} {signoff_total:12.3f}")
        cells = stream_total - stream["sram_fixed"] - stream["sram_clock"] - stream["sram_other"]
        print(f"{'Standard cells':28} {cells:10.3f}")
        print(f"Energy over the window: {stream_total * (end - start) * 1e-3:.1f} nJ")

        # Cross-check both tables against sign-off's figures
        print()
        checks = (("whole workload", workload_total, signoff_figures.get("power_mw")),
                  ("stream window", stream_total, stream_figures.get("power_mw")))
        for label, value, figure in checks:
            if figure is None:
                failures.append(f"no sign-off power_mw for the {label}")
                continue
            print(f"Cross-check, {label}: {value:.3f} mW here, {figure:.3f} mW from sign-off, difference {value - figure:+.4f} mW")
            if abs(value - figure) > TOLERANCE_MW:
                failures.append(f"{label}: {value:.3f} mW differs from sign-off's {figure:.3f} mW")

        if failures:
            for failure in failures:
                print(f"FAIL: {failure}")
            print(f"Stream power FAIL: {len(failures)} findings")
            return 1
        print(f"Stream power PASS: {stream_total:.3f} mW from {start:.1f} to {end:.1f} ns, "
              f"{workload_total:.3f} mW on the whole workload")
        return 0
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("Stream power FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
