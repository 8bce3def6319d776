#!/usr/bin/env python3
"""Testbench runs of one revision at other clock periods."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("revision")
parser.add_argument("core_ns", type=float)
parser.add_argument("ring_ns", type=float)
parser.add_argument("--threads", type=int, default=3)
options = parser.parse_args()

root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
name = "%s_%gx%g" % (options.revision, options.core_ns, options.ring_ns)
work = os.path.join(root, "build", "bench_clocks", name)
os.makedirs(work, exist_ok=True)

with open(os.path.join(root, "designs", options.revision + ".json")) as handle:
    design = json.load(handle)
bench = design["bench"]

# Build with the periods as defines, the rest as sign-off builds the bench
defines = [define for define in design.get("defines", []) + bench.get("defines", [])
           if not define.startswith(("SFB_CORE_PERIOD_NS=", "SFB_RING_PERIOD_NS="))]
defines += ["SFB_CORE_PERIOD_NS=%g" % options.core_ns, "SFB_RING_PERIOD_NS=%g" % options.ring_ns]
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", bench.get("timescale", "1ns/1ps"),
           "--top-module", bench["top"], "-j", str(options.threads), "--Mdir", os.path.join(work, "obj"), "-o", "sim",
           "-DFUNCTIONAL", "-DUNIT_DELAY="]
command += ["-D" + define for define in defines]
command += ["-I" + os.path.join(root, folder) for folder in design.get("inc", []) + bench.get("inc", [])]
command += [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
command += [os.path.join(root, file) for file in design["files"] + bench["files"]]
print("%s: core %g ns, ring %g ns, building in %s" % (options.revision, options.core_ns, options.ring_ns, work),
      flush=True)
started = time.time()
with open(os.path.join(work, "build.log"), "w") as handle:
    built = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
if built.returncode != 0:
    print("FAIL  build of %s: see %s" % (name, os.path.join(work, "build.log")))
    sys.exit(1)
print("built in %.1f s" % (time.time() - started), flush=True)

# Run every entry of the bench, with the core period as sign-off appends it
passed = 0
failed = 0
run_time = 0.0
for plusargs in bench["plusargs"]:
    arguments = plusargs.split() + ["+period_ns=%g" % options.core_ns]
    label = ",".join(argument.lstrip("+") for argument in plusargs.split() if not argument.startswith("+verilator"))
    log = os.path.join(work, "run.%s.log" % label)
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(work, "obj", "sim")] + arguments, cwd=root,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    seconds = time.time() - started
    run_time += seconds
    with open(log) as handle:
        text = handle.read().splitlines()
    bench_lines = [line for line in text if not line.startswith("- ")]
    last = bench_lines[-1].strip() if bench_lines else ""
    good = result.returncode == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in text)
    counts = [line for line in text if re.search(r"\d+ checks, \d+ errors", line)]
    figures = [line.split(None, 1)[1] for line in text if line.startswith("FIGURE ")
               and line.split()[1] in ("in_msps", "out_msps", "latency_cycles")]
    passed += good
    failed += not good
    print("%s  %s (%.1f s)%s%s" % ("PASS" if good else "FAIL", label, seconds,
                                   ": " + counts[-1].split(": ", 1)[-1] if counts else "",
                                   "" if good else ", see " + log), flush=True)
    for figure in figures:
        print("      FIGURE " + figure)
    if not good:
        for line in [line for line in text if line.startswith("ERROR")][:3]:
            print("      " + line)

print("bench of %s at core %g ns, ring %g ns: %d passed, %d failed, runs %.1f s"
      % (options.revision, options.core_ns, options.ring_ns, passed, failed, run_time))
sys.exit(1 if failed else 0)
