#!/usr/bin/env python3
# Reset X check of a netlist

import argparse
import os
import re
import sys
from pathlib import Path

from scan_shift_sim import PROJECT_DIR, TOP, default_lefs, netlist_from, say, simulate

PHASES = ["both", "core alone", "ring alone"]

HARNESS = """\
`timescale 1ns/1ps
module reset_xcheck_tb;
    localparam real PULSE = 160.0;
    localparam real WINDOW = {window}.0;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    wire in_ready, out_valid, ring_out_start;
    wire [13:0] out_i, out_q;
    wire [7:0] ring_out_data;
    wire [8:0] scan_out;

    string phase = "both";
    string names [8] = '{{"in_ready", "out_valid", "out_i", "out_q", "scan_out[7:0]",
                         "ring_out_start", "ring_out_data", "scan_out[8]"}};
    int widths [8] = '{{1, 1, 14, 14, 8, 1, 8, 1}};
    int unknown [8];
    int core_samples, ring_samples;
    bit checking = 1'b0;

    // Functional mode, every input idle
    {top} dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .in_valid(1'b0), .in_ready(in_ready), .in_start(1'b0), .in_i(16'd0), .in_q(16'd0),
        .out_valid(out_valid), .out_i(out_i), .out_q(out_q),
        .ring_in_data(8'd0), .ring_in_start(1'b1), .ring_out_data(ring_out_data), .ring_out_start(ring_out_start),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out));

    // Run both clocks from time 0, the ring clock 3 ns behind
    always #6.35 core_clk = ~core_clk;
    initial begin
        #3;
        forever #20 ring_clk = ~ring_clk;
    end

    // Report the first X or Z of each port in a phase
    task automatic look(input int port, input logic [13:0] value);
        string bits;
        if (!$isunknown(value))
            return;
        if (unknown[port] == 0) begin
            bits = $sformatf("%b", value);
            $display("reset: %s: %s is %s at %0.2f ns", phase, names[port],
                     bits.substr(14 - widths[port], 13), $realtime);
        end
        unknown[port]++;
    endtask

    // Sample each output at the falling edge of its own clock
    always @(negedge core_clk) if (checking) begin
        core_samples++;
        look(0, in_ready);
        look(1, out_valid);
        look(2, out_i);
        look(3, out_q);
        look(4, scan_out[7:0]);
    end
    always @(negedge ring_clk) if (checking) begin
        ring_samples++;
        look(5, ring_out_start);
        look(6, ring_out_data);
        look(7, scan_out[8]);
    end

    // Hold the resets low for the minimum time, release them, then watch the outputs
    task automatic pulse(input string name, input bit core, input bit ring);
        int total;
        string ports;
        phase = name;
        if (core)
            core_rst_n = 1'b0;
        if (ring)
            ring_rst_n = 1'b0;
        #(PULSE);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        foreach (unknown[port])
            unknown[port] = 0;
        core_samples = 0;
        ring_samples = 0;
        checking = 1'b1;
        #(WINDOW);
        checking = 1'b0;
        total = 0;
        ports = "";
        foreach (unknown[port])
            if (unknown[port] > 0) begin
                total += unknown[port];
                ports = {{ports, ports == "" ? "" : " ", names[port]}};
            end
        $display("reset: summary %s: %0d core samples, %0d ring samples, %0d unknown: %s", name, core_samples,
                 ring_samples, total, ports);
    endtask

    // Start from X with both resets asserted at time 0, then each reset alone
    initial begin
        pulse("both", 1'b1, 1'b1);
        #437;
        pulse("core alone", 1'b1, 1'b0);
        #437;
        pulse("ring alone", 1'b0, 1'b1);
        $display("reset: done");
        $finish;
    end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Check that no output of a netlist is X or Z after a reset.")
    parser.add_argument("netlist", help="placed or routed DEF, or a Verilog netlist")
    parser.add_argument("--work", default=str(PROJECT_DIR / "build/gate_sim/reset_xcheck"), help="run folder")
    parser.add_argument("--lef", action="append", help="LEF to read a DEF with (default: the kit's)")
    parser.add_argument("--window", type=int, default=2000, help="ns watched after each release")
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIMULATION", str(PROJECT_DIR / "tools/gate_sim.sh")))
    args = parser.parse_args()

    work_dir = Path(args.work).resolve()
    work_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("simulation.log", "netlist.v"):
        (work_dir / stale).unlink(missing_ok=True)

    # Simulate the three resets from an unknown start
    netlist = netlist_from(args.netlist, work_dir, args.lef or default_lefs())
    harness = work_dir / "reset_xcheck_tb.sv"
    harness.write_text(HARNESS.format(window=args.window, top=TOP))
    say(f"Resetting {netlist} from X: both resets, the core reset alone, the ring reset alone")
    code = simulate(work_dir, harness, netlist, args.simulator, lambda line: line.startswith("reset:"))

    # Collect the phase summaries
    summaries = {}
    finished = False
    for line in (work_dir / "simulation.log").read_text().splitlines():
        match = re.match(r"reset: summary (.+): (\d+) core samples, (\d+) ring samples, (\d+) unknown: (.*)$", line)
        if match:
            counts = tuple(int(group) for group in match.group(2, 3, 4))
            summaries[match.group(1)] = counts + (match.group(5).split(),)
        finished |= line == "reset: done"

    failures = []
    if code != 0:
        failures.append(f"the simulation ended with exit code {code}")
    if not finished:
        failures.append("the simulation did not reach its end")
    print(f"\n{'reset':<12}  {'core samples':>12}  {'ring samples':>12}  {'unknown':>7}  result")
    for phase in PHASES:
        if phase not in summaries:
            print(f"{phase:<12}  {'-':>12}  {'-':>12}  {'-':>7}  FAIL: not simulated")
            failures.append(f"reset {phase}: not simulated")
            continue
        core, ring, unknown, ports = summaries[phase]
        if core == 0 or ring == 0:
            result = "FAIL: no samples"
        elif unknown:
            result = "FAIL: X or Z on " + ", ".join(ports)
        else:
            result = "pass"
        print(f"{phase:<12}  {core:>12}  {ring:>12}  {unknown:>7}  {result}")
        if result != "pass":
            failures.append(f"reset {phase}: {result.removeprefix('FAIL: ')}")
    print()

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        say("Reset X check FAILED")
        return 1
    say("Reset X check passed: no output X or Z after any reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
