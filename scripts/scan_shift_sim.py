#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM_MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
CHAIN_CLOCKS = ["core_clk"] * 8 + ["ring_clk"]
TOP = "limpet_sfb"

# Give the flip-flops and latches 1 ns to Q and every other cell none. A clock tree's
# buffers then cost no time, and no register can take its neighbour's new value at the same edge.
MODEL_DEFINES = ["FUNCTIONAL", "UNIT_DELAY=#1"]

started = time.monotonic()


def say(text):
    print(f"[{time.monotonic() - started:6.1f} s] {text}", flush=True)


def default_lefs():
    platform = FLOW_HOME / "platforms/sky130hd/lef"
    lefs = [platform / "sky130_fd_sc_hd.tlef", platform / "sky130_fd_sc_hd_merged.lef"]
    lefs += [PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lef/{macro}.lef" for macro in SRAM_MACROS]
    return [str(lef) for lef in lefs]


def model_files():
    cells = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    files = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    files += [PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/verilog/{macro}.v" for macro in SRAM_MACROS]
    return [str(path) for path in files]


# Take a Verilog netlist as it is, or write one from a DEF
def netlist_from(path, work_dir, lefs):
    path = Path(path).resolve()
    if not path.is_file():
        sys.exit(f"FAIL: {path} does not exist")
    if path.suffix != ".def":
        return path
    say(f"Writing the netlist of {path}")
    script = work_dir / "write_netlist.tcl"
    netlist = work_dir / "netlist.v"
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {path}", f"write_verilog {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    with open(work_dir / "write_netlist.log", "w") as log:
        command = ["openroad", "-no_init", "-no_splash", "-threads", os.environ.get("SIM_THREADS", "4"), "-exit"]
        result = subprocess.run(command + [str(script)], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        sys.exit(f"FAIL: the netlist could not be written (log: {work_dir / 'write_netlist.log'})")
    return netlist


# Count flip-flops with and without scan. A spare flip-flop that no chain lists is unused,
# and the floorplan check holds it tied, so it is counted apart.
def flip_flop_census(netlist, stitched):
    scan = 0
    plain = []
    spares = 0
    pattern = re.compile(r"^\s*sky130_fd_sc_hd__(s?e?df\w+?)_\d+\s+(\S+)")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if not match:
                continue
            name = match.group(2)
            if name.startswith("spare_") and name not in stitched:
                spares += 1
            elif match.group(1).startswith("s"):
                scan += 1
            else:
                plain.append(name)
    return scan, plain, spares


# Simulate, echo the harness's own lines and errors, and log everything
def simulate(work_dir, harness, netlist, simulator, show):
    file_list = work_dir / "files.f"
    file_list.write_text("\n".join(model_files() + [str(netlist), str(harness)]) + "\n")
    log_path = work_dir / "simulation.log"
    command = [simulator, str(work_dir), harness.stem, str(file_list)] + MODEL_DEFINES
    warnings = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "warning" in line:
                warnings += 1
            elif show(line) or "error" in line.lower():
                print("    " + line.rstrip(), flush=True)
        process.wait()
    say(f"Simulation ended with exit code {process.returncode}, {warnings} warning lines (log: {log_path})")
    return process.returncode


HARNESS = """\
`timescale 1ns/1ps
module scan_shift_tb;
    localparam CYCLES = {cycles};

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg [8:0] scan_in = 9'd0;
    reg [8:0] stimulus [0:CYCLES - 1];
    wire [8:0] scan_out;
    wire in_ready, out_valid, ring_out_start;
    wire [13:0] out_i, out_q;
    wire [7:0] ring_out_data;
    integer trace, cycle;

    // Shift mode, both resets released and bypassed by scan_mode
    {top} dut (
        .core_clk(core_clk), .core_rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
        .in_valid(1'b0), .in_ready(in_ready), .in_start(1'b0), .in_i(16'd0), .in_q(16'd0),
        .out_valid(out_valid), .out_i(out_i), .out_q(out_q),
        .ring_in_data(8'd0), .ring_in_start(1'b1), .ring_out_data(ring_out_data), .ring_out_start(ring_out_start),
        .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

    always #20 core_clk = ~core_clk;
    always #20 ring_clk = ~ring_clk;

    // Record scan_out, then apply the next bits, at each falling edge
    initial begin
        $readmemb("stimulus.mem", stimulus);
        trace = $fopen("scan_out.trace", "w");
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            $fdisplay(trace, "%b", scan_out);
            scan_in = stimulus[cycle];
            if (cycle % 500 == 0)
                $display("shift: cycle %0d of %0d", cycle, CYCLES);
        end
        $fclose(trace);
        $display("shift: done after %0d cycles", CYCLES);
        $finish;
    end
endmodule
"""


# Find the delay at which a trace repeats the first window bits of a stream
def find_delay(sent, seen, window, longest):
    expected = sent[:window]
    for delay in range(longest + 1):
        if seen[delay:delay + window] == expected:
            return delay
    return None


# Measure one chain and name its fault
def judge(chain, streams, traces, window, longest, expected):
    sent = streams[chain]
    seen = traces[chain]
    delay = find_delay(sent, seen, window, longest)
    if delay is not None:
        if delay == expected:
            return str(delay), "pass"
        return str(delay), "FAIL: long" if delay > expected else "FAIL: short"

    # Diagnose a chain that does not show its own pattern
    inverted = sent.translate(str.maketrans("01", "10"))
    delay = find_delay(inverted, seen, window, longest)
    if delay is not None:
        return str(delay), "FAIL: inverted"
    for other in range(len(streams)):
        if other == chain:
            continue
        delay = find_delay(streams[other], seen, window, longest)
        if delay is not None:
            return str(delay), f"FAIL: carries chain {other}'s pattern"
    values = Counter(seen[expected:expected + window])
    shown = ", ".join(f"{count} times {value}" for value, count in sorted(values.items()))
    return "-", f"FAIL: broken, scan_out shows {shown}"


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="placed or routed DEF, or a Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain report of the stitching, 'chain instance' a line")
    parser.add_argument("--work", default=str(PROJECT_DIR / "build/gate_sim/scan_shift"), help="run folder")
    parser.add_argument("--lef", action="append", help="LEF to read a DEF with (default: the kit's)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIMULATION", str(PROJECT_DIR / "tools/gate_sim.sh")))
    args = parser.parse_args()

    work_dir = Path(args.work).resolve()
    work_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.trace", "simulation.log", "netlist.v"):
        (work_dir / stale).unlink(missing_ok=True)

    # Read the expected lengths from the chain report
    chains_path = Path(args.chains)
    if not chains_path.is_file():
        sys.exit(f"FAIL: chain report {chains_path} does not exist")
    entries = [line.split() for line in chains_path.read_text().splitlines() if line.strip()]
    expected = Counter(int(entry[0]) for entry in entries)
    stitched = {entry[1] for entry in entries if len(entry) > 1}
    count = len(CHAIN_CLOCKS)
    if sorted(expected) != list(range(count)):
        sys.exit(f"FAIL: the chain report lists chains {sorted(expected)}, expected 0 to {count - 1}")
    say(f"Chain report {chains_path}: {sum(expected.values())} flip-flops in {count} chains")

    # Check that every flip-flop of the netlist has a scan input and a place on a chain
    netlist = netlist_from(args.netlist, work_dir, args.lef or default_lefs())
    scan, plain, spares = flip_flop_census(netlist, stitched)
    say(f"Netlist {netlist}: {scan} scan flip-flops, {len(plain)} without scan, {spares} unused spares apart")
    failures = []
    if plain:
        failures.append(f"{len(plain)} flip-flops have no scan input, the first {plain[0]}")
    if scan != sum(expected.values()):
        failures.append(f"the netlist has {scan} scan flip-flops and the chain report {sum(expected.values())}")

    # Give each chain a random pattern, then its complement, then zeros to flush it out
    window = 2 * (max(expected.values()) + 64)
    longest = max(scan, sum(expected.values())) + 16
    cycles = window + longest + 1
    rng = random.Random(args.seed)
    streams = []
    for chain in range(count):
        half = "".join(rng.choice("01") for _ in range(window // 2))
        streams.append(half + half.translate(str.maketrans("01", "10")) + "0" * (cycles - window))
    with open(work_dir / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(streams[chain][cycle] for chain in reversed(range(count))) + "\n")
    harness = work_dir / "scan_shift_tb.sv"
    harness.write_text(HARNESS.format(cycles=cycles, top=TOP))
    say(f"Shifting {window} pattern bits (seed {args.seed}) and {cycles - window} flush bits through {count} chains")

    # Shift in the simulator
    code = simulate(work_dir, harness, netlist, args.simulator, lambda line: line.startswith("shift:"))
    trace_path = work_dir / "scan_out.trace"
    rows = trace_path.read_text().split() if trace_path.is_file() else []
    if code != 0:
        failures.append(f"the simulation ended with exit code {code}")
    if len(rows) != cycles:
        failures.append(f"the trace holds {len(rows)} of {cycles} cycles")
        rows = []
    traces = ["".join(row[count - 1 - chain] for row in rows) for chain in range(count)]

    # Measure each chain
    print(f"\n{'chain':>5}  {'clock':<8}  {'expected':>8}  {'measured':>8}  result")
    for chain in range(count):
        if rows:
            measured, verdict = judge(chain, streams, traces, window, longest, expected[chain])
        else:
            measured, verdict = "-", "FAIL: not simulated"
        print(f"{chain:>5}  {CHAIN_CLOCKS[chain]:<8}  {expected[chain]:>8}  {measured:>8}  {verdict}")
        if verdict != "pass":
            failures.append(f"chain {chain}: {verdict.removeprefix('FAIL: ')}")
    print()

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        say("Scan shift simulation FAILED")
        return 1
    say(f"Scan shift simulation passed: {count} chains, {sum(expected.values())} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
