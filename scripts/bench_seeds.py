#!/usr/bin/env python3
"""One testbench run of one revision over a range of seeds."""
import argparse
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("revision")
parser.add_argument("test")
parser.add_argument("first", type=int)
parser.add_argument("last", type=int)
parser.add_argument("--threads", type=int, default=2)
options = parser.parse_args()

root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
with open(os.path.join(root, "designs", options.revision + ".json")) as handle:
    design = json.load(handle)
defines = dict(define.split("=", 1) for define in design["bench"].get("defines", []) if "=" in define)
core_ns = float(defines.get("SFB_CORE_PERIOD_NS", design["clocks"][0]["period_ns"]))
ring_ns = float(defines.get("SFB_RING_PERIOD_NS", 40.0))

# Build the bench at the revision's own periods, as the runs at other clock periods build it
name = "%s_%gx%g" % (options.revision, core_ns, ring_ns)
work = os.path.join(root, "build", "bench_clocks", name)
built = subprocess.run([sys.executable, os.path.join(root, "scripts", "bench_clocks.py"), options.revision,
                        str(core_ns), str(ring_ns), "--threads", str(options.threads)], cwd=root)
if built.returncode != 0:
    print("FAIL  the bench of %s did not build or its own runs failed" % name)
    sys.exit(1)

# Run the test at every seed of the range
failed = []
for seed in range(options.first, options.last + 1):
    log = os.path.join(work, "seeds.%s.%d.log" % (options.test, seed))
    arguments = ["+test=" + options.test, "+seed=%d" % seed, "+verilator+rand+reset+2", "+verilator+seed+%d" % seed,
                 "+period_ns=%g" % core_ns]
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(work, "obj", "sim")] + arguments, cwd=root,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as handle:
        text = handle.read().splitlines()
    lines = [line for line in text if not line.startswith("- ")]
    good = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
    errors = [line for line in text if line.startswith("ERROR")]
    print("%s  %s seed %d%s" % ("PASS" if good else "FAIL", options.test, seed, "" if good else ": " +
                                (errors[0] if errors else "no BENCH PASS, see " + log)), flush=True)
    if not good:
        failed.append(seed)

print("%s of %s at seeds %d to %d: %d passed, %d failed%s" % (options.test, options.revision, options.first,
      options.last, options.last - options.first + 1 - len(failed), len(failed),
      " (seeds %s)" % ", ".join(str(seed) for seed in failed) if failed else ""))
sys.exit(1 if failed else 0)
