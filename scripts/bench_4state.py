#!/usr/bin/env python3
"""Four-state runs of the testbench on the RTL of one revision."""
import json
import os
import subprocess
import sys
import time

revision = sys.argv[1] if len(sys.argv) > 1 else "base"
root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
simulate = os.environ["BENCH_SIMULATION"]
cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
work = os.path.join(root, "build", "bench_4state", revision)
os.makedirs(work, exist_ok=True)

with open(os.path.join(root, "designs", revision + ".json")) as handle:
    design = json.load(handle)
bench = design["bench"]
period = design["clocks"][0]["period_ns"]

# Write the file list: kit cell models for the clock gate, the RTL, then the bench
lines = ["--timescale 1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY="]
lines += ["-D" + define for define in design.get("defines", []) + bench.get("defines", [])]
lines += ["-I" + os.path.join(root, folder) for folder in design.get("inc", []) + bench.get("inc", [])]
lines += [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
lines += [os.path.join(root, name) for name in design["files"] + bench["files"]]
file_list = os.path.join(work, "files.f")
with open(file_list, "w") as handle:
    handle.write("\n".join(sorted(set(lines), key=lines.index)) + "\n")

# Run each entry of the bench from the project root, as sign-off does
passed = 0
failed = 0
for number, plusargs in enumerate(bench["plusargs"], start=1):
    arguments = plusargs.split() + ["+period_ns=%g" % period]
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    log = os.path.join(work, "run.%s.log" % name)
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([simulate, file_list, str(number)] + arguments,
                                cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as handle:
        text = handle.read().splitlines()
    # Judge the bench's own last line
    last = text[-1] if text else ""
    good = result.returncode == 0 and last.strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in text)
    if good:
        passed += 1
    else:
        failed += 1
    print("%s  %s (%.1f s)%s" % ("PASS" if good else "FAIL", name, time.time() - started,
                                 "" if good else ": see " + log), flush=True)

print("four-state bench of %s: %d passed, %d failed" % (revision, passed, failed))
sys.exit(1 if failed else 0)
