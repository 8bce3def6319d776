#!/usr/bin/env python3
# Workload activity of the final netlist

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
SCOPE = ["limpet_sfb_tb", "dut"]

# The clocks of the kit's models cost no time, as in sign-off's activity run
MODEL_DEFINES = ["FUNCTIONAL", "UNIT_DELAY="]

# A good window has the clock's own count of edges and little time at X. On fast_lp 3.4% of the
# window's net time is X: registers that the workload never writes (read-back words) and completion
# sums before their first frame, which toggle no more in a two-state run. The load phase is 64% X.
CLOCK_EDGE_SLACK = 2
WINDOW_X_SHARE = 0.05

started = time.monotonic()


class Failure(Exception):
    pass


def say(text):
    print(f"[{time.monotonic() - started:6.1f} s] {text}", flush=True)


def default_lefs():
    platform = FLOW_HOME / "platforms/sky130hd/lef"
    lefs = [platform / "sky130_fd_sc_hd.tlef", platform / "sky130_fd_sc_hd_merged.lef"]
    lefs += [PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lef/{macro}.lef" for macro in SRAM_MACROS]
    return [str(lef) for lef in lefs]


def write_netlist(definition, work_dir, lefs, threads):
    say(f"Writing the netlist of {definition}")
    script = work_dir / "write_netlist.tcl"
    netlist = work_dir / "netlist.v"
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {definition}", f"write_verilog {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    with open(work_dir / "write_netlist.log", "w") as log:
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        raise Failure(f"the netlist could not be written (log: {work_dir / 'write_netlist.log'})")
    return netlist


# The workload run of the design's bench, with the core period that sign-off appends
def bench_setup(design_path):
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if entry.split()[0] == "+test=workload"]
    if len(runs) != 1:
        raise Failure(f"{design_path}: {len(runs)} workload runs in the bench section")
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    plusargs = runs[0].split() + [f"+period_ns={clocks['core_clk']:g}"]
    return bench, plusargs, clocks


def write_file_list(work_dir, bench, netlist):
    cells = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    files = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    sources = [PROJECT_DIR / name for name in bench["files"]]
    models = [path for path in sources if path.parent.name == "models"]
    files += models + [netlist] + [path for path in sources if path not in models]
    for path in files:
        if not Path(path).is_file():
            raise Failure(f"missing source {path}")
    file_list = work_dir / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    return file_list


def simulate(arguments, name, file_list, bench, plusargs, from_ps, to_ps):
    work_dir = arguments.work
    saif = work_dir / f"{name}.saif"
    status = work_dir / f"{name}.status"
    log_path = work_dir / f"{name}.log"
    for path in (saif, status):
        path.unlink(missing_ok=True)
    options = [f"-D{define}" for define in MODEL_DEFINES + bench["defines"]]
    options += [f"+incdir+{PROJECT_DIR / folder}" for folder in bench["inc"]]
    command = [arguments.simulator, str(PROJECT_DIR), str(file_list), bench["top"], ".".join(SCOPE),
               str(saif), str(status), str(from_ps), str(to_ps)] + options + plusargs
    say(f"Simulating the {name} window from {from_ps / 1000:.1f} ns"
        + (f" to {to_ps / 1000:.1f} ns" if to_ps else " to the bench's end"))
    with open(log_path, "w") as log:
        process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env={**os.environ,
                                 "SIM_THREADS": str(arguments.threads)})
    lines = log_path.read_text().splitlines()
    say(f"Simulation ended with exit code {process.returncode} (log: {log_path})")
    return saif, status, lines


def read_status(path):
    if not path.is_file():
        raise Failure(f"{path}: the simulator wrote no status")
    words = path.read_text().split()
    if len(words) != 4:
        raise Failure(f"{path}: unexpected status {' '.join(words)!r}")
    return words[0], words[2], int(words[3])


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# Read the nets of the scope: name without escapes, then T0, T1, TX and TC
def read_saif(path):
    if not path.is_file():
        raise Failure(f"{path}: no activity file")
    header = {}
    nets = {}
    stack = []
    in_net = False
    for line in path.read_text().splitlines():
        stripped = line.strip()
        match = re.match(r"\((TIMESCALE|DURATION) ([^)]*)\)$", stripped)
        if match and not stack:
            header[match.group(1)] = match.group(2)
            continue
        match = re.match(r"\(INSTANCE (\S+)$", stripped)
        if match:
            stack.append(match.group(1).replace("\\", ""))
            continue
        if stripped == "(NET":
            in_net = True
            continue
        if stripped == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
            continue
        if in_net and stack == SCOPE:
            match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", stripped)
            if not match:
                raise Failure(f"{path}: unparsed net line {stripped[:100]!r}")
            nets[match.group(1).replace("\\", "")] = tuple(int(value) for value in match.groups()[1:])
    if header.get("TIMESCALE") != "1 ps":
        raise Failure(f"{path}: timescale {header.get('TIMESCALE')!r}, not 1 ps")
    if "DURATION" not in header:
        raise Failure(f"{path}: no DURATION")
    if not nets:
        raise Failure(f"{path}: no nets under {'.'.join(SCOPE)}")
    return int(header["DURATION"]), nets


# A good activity file covers exactly the window, and the core clock toggled at its period throughout
def check_saif(path, from_ps, to_ps, period_ns, x_limit):
    duration, nets = read_saif(path)
    findings = []
    if duration != to_ps - from_ps:
        findings.append(f"{path.name}: DURATION {duration} ps, not the window's {to_ps - from_ps} ps")
    for name, (low, high, unknown, _) in nets.items():
        if low + high + unknown != duration:
            findings.append(f"{path.name}: net {name} is counted for {low + high + unknown} ps of {duration}")
            break
    if "core_clk" not in nets:
        findings.append(f"{path.name}: no core_clk net")
    else:
        expected = 2 * (to_ps - from_ps) / (period_ns * 1000)
        edges = nets["core_clk"][3]
        say(f"{path.name}: core_clk toggled {edges} times, {expected:.0f} expected over the window")
        if abs(edges - expected) > CLOCK_EDGE_SLACK:
            findings.append(f"{path.name}: core_clk toggled {edges} times, not {expected:.0f}")
    unknown = sum(value[2] for value in nets.values()) / max(1, duration * len(nets))
    say(f"{path.name}: {len(nets)} nets over {duration / 1000:.1f} ns, {100 * unknown:.3f}% of net time at X")
    if x_limit is not None and unknown > x_limit:
        findings.append(f"{path.name}: {100 * unknown:.3f}% of net time at X, over {100 * x_limit:.1f}%")
    return duration, nets, unknown, findings


# Net table for the power script: transitions per ns and the share of known time at 1
def write_net_table(path, duration, nets):
    with open(path, "w") as table:
        table.write("net\tdensity_per_ns\tduty\n")
        for name, (low, high, _, toggles) in sorted(nets.items()):
            duty = high / (low + high) if low + high else 0.5
            table.write(f"{name}\t{toggles * 1000.0 / duration:.9g}\t{duty:.6f}\n")


# Check a written activity file against a window alone
def check_only(arguments):
    path, start, end = arguments.check
    start_ps, end_ps = round(float(start) * 1000), round(float(end) * 1000)
    _, _, clocks = bench_setup(PROJECT_DIR / arguments.design)
    say(f"Checking {path} against the window {start_ps / 1000:.1f} to {end_ps / 1000:.1f} ns")
    _, _, _, findings = check_saif(Path(path), start_ps, end_ps, clocks["core_clk"], WINDOW_X_SHARE)
    for finding in findings:
        print(f"FAIL: {finding}")
    print(f"Activity check {'FAIL' if findings else 'PASS'}: {path}")
    return 1 if findings else 0


def main():
    parser = argparse.ArgumentParser(description="Workload activity of the final netlist")
    parser.add_argument("definition", nargs="?", help="final DEF of the layout, or its Verilog netlist")
    parser.add_argument("--design", required=True, help="design file with the bench section")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--check", nargs=3, metavar=("SAIF", "FROM_NS", "TO_NS"),
                        help="only check an activity file against a window")
    parser.add_argument("--lef", action="append", help="LEF to read the DEF with (default: kit and SRAM LEFs)")
    parser.add_argument("--simulator", default=os.environ.get("ACTIVITY_SIMULATION",
                                                              str(PROJECT_DIR / "tools/activity_sim.sh")))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.check:
        try:
            return check_only(arguments)
        except Failure as failure:
            print(f"FAIL: {failure}")
            return 1
    if not arguments.definition or not arguments.work:
        parser.error("a DEF and --work are needed to simulate")
    arguments.work = arguments.work.resolve()
    arguments.work.mkdir(parents=True, exist_ok=True)
    findings = []

    try:
        bench, plusargs, clocks = bench_setup(PROJECT_DIR / arguments.design)
        say(f"Workload run: {' '.join(plusargs)}")
        netlist = Path(arguments.definition).resolve()
        if netlist.suffix == ".def":
            netlist = write_netlist(netlist, arguments.work, arguments.lef or default_lefs(), arguments.threads)
        file_list = write_file_list(arguments.work, bench, netlist)

        # Whole run, which must pass the bench and give the stream window
        saif, status, lines = simulate(arguments, "workload", file_list, bench, plusargs, 0, 0)
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        for line in [line for line in lines if line.startswith("ERROR") or line.startswith("SIMULATOR ERROR")][:10]:
            print("    " + line)
        how, _, end_ps = read_status(status)
        say(f"Whole run: {verdicts[-1] if verdicts else 'no verdict'}, status {how} at {end_ps / 1000:.1f} ns")
        if verdicts[-1:] != ["BENCH PASS"]:
            raise Failure(f"the workload run on the netlist ended without BENCH PASS ({verdicts[-1:] or 'no verdict'})")
        if how != "ran":
            raise Failure(f"the workload run ended by {how}, not by the bench's $finish")
        printed = figures(lines)
        whole_progress = [line for line in lines if line.startswith("[")]
        for name in ("stream_start_ns", "stream_end_ns"):
            if name not in printed:
                raise Failure(f"the workload run printed no FIGURE {name}")
        start_ps = round(printed["stream_start_ns"] * 1000)
        end_window_ps = round(printed["stream_end_ns"] * 1000)
        say(f"Stream window: {start_ps / 1000:.1f} to {end_window_ps / 1000:.1f} ns")
        duration, nets, whole_x, found = check_saif(saif, 0, end_ps, clocks["core_clk"], None)
        findings += found
        write_net_table(arguments.work / "workload_nets.tsv", duration, nets)

        # Stream window, cut by the time-out at its end
        saif, status, lines = simulate(arguments, "stream", file_list, bench, plusargs, start_ps, end_window_ps)
        how, _, cut_ps = read_status(status)
        errors = [line for line in lines if line.startswith("ERROR") or line.startswith("BENCH FAIL")
                  or line.startswith("SIMULATOR ERROR")]
        for line in errors[:10]:
            print("    " + line)
        say(f"Window run: status {how} at {cut_ps / 1000:.1f} ns, {len(errors)} error lines")
        if how != "stopped" or cut_ps != end_window_ps:
            findings.append(f"the window run ended by {how} at {cut_ps} ps, not by the time-out at {end_window_ps} ps")
        if errors:
            findings.append(f"the window run printed {len(errors)} error lines before its end")
        # The bench prints its figures after the window, so the cut run is matched by its progress lines
        progress = [line for line in lines if line.startswith("[")]
        if not progress or progress != whole_progress[:len(progress)]:
            findings.append("the window run's progress lines are not the start of the whole run's")
        duration, nets, window_x, found = check_saif(saif, start_ps, end_window_ps, clocks["core_clk"], WINDOW_X_SHARE)
        findings += found
        write_net_table(arguments.work / "stream_nets.tsv", duration, nets)

        summary = {"workload_ns": end_ps / 1000, "stream_start_ns": start_ps / 1000, "stream_end_ns": end_window_ps / 1000,
                   "workload_x_share": whole_x, "stream_x_share": window_x, "nets": len(nets),
                   "netlist": str(netlist), "definition": str(Path(arguments.definition).resolve())}
        (arguments.work / "activity.json").write_text(json.dumps(summary, indent=2) + "\n")
    except Failure as failure:
        findings.append(str(failure))

    for finding in findings:
        print(f"FAIL: {finding}")
    if findings:
        print(f"Activity FAIL: {len(findings)} findings")
        return 1
    print("Activity PASS: both windows written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
