#!/usr/bin/env python3
"""Hand-made RTL mutants, each of which a bench run must fail with its own error."""
import json
import os
import re
import shutil
import subprocess
import sys
import time

root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
simulate = os.environ["BENCH_SIMULATION"]
cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
listing = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests/cases/mutants/list.txt")
work = os.path.join(root, "build", "hand_mutants", os.path.splitext(os.path.basename(listing))[0])
error_line = re.compile(r"^ERROR \[([0-9.]+ ns)\] (.*)$")


# Read the list: mutant, revision, the run's plusargs, then the first error it must give
def read_list(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            plusargs = [word for word in words[2:] if word.startswith("+")]
            expected = " ".join(words[2 + len(plusargs):])
            entries.append((words[0], words[1], plusargs, expected))
    return entries


# Copy the revision's RTL into its own folder, patched when a mutant is given
def rtl_copy(design, folder, patch):
    rtl_dirs = sorted({os.path.dirname(name) for name in design["files"]})
    if len(rtl_dirs) != 1:
        sys.exit("the RTL of a revision must lie in one folder, found %s" % rtl_dirs)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(os.path.join(root, rtl_dirs[0]), os.path.join(folder, "rtl"))
    if patch:
        with open(patch) as handle:
            subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-s", "-d", folder],
                           stdin=handle, check=True)
    return [os.path.join(folder, "rtl", os.path.basename(name)) for name in design["files"]]


# Write the file list of the bench on the given RTL, as the four-state bench does
def file_list(design, rtl_files, path, clocks):
    bench = design["bench"]
    lines = ["--timescale 1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY="]
    lines += ["-D" + define for define in design.get("defines", []) + bench.get("defines", [])]
    if clocks:
        lines += ["-DSFB_CORE_PERIOD_NS=%g" % clocks[0], "-DSFB_RING_PERIOD_NS=%g" % clocks[1]]
    lines += ["-I" + os.path.join(root, folder) for folder in design.get("inc", []) + bench.get("inc", [])]
    lines += [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    lines += rtl_files + [os.path.join(root, name) for name in bench["files"]]
    with open(path, "w") as handle:
        handle.write("\n".join(sorted(set(lines), key=lines.index)) + "\n")


# Run one bench entry and return its verdict, first error and time
def run(design, files, plusargs, log, clocks):
    entries = [entry.split() for entry in design["bench"]["plusargs"]]
    number = entries.index(plusargs) + 1 if plusargs in entries else 1
    period = clocks[0] if clocks else design["clocks"][0]["period_ns"]
    with open(log, "w") as handle:
        subprocess.run([simulate, files, str(number)] + plusargs + ["+period_ns=%g" % period],
                       cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as handle:
        text = handle.read().splitlines()
    passed = bool(text) and text[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in text)
    for line in text:
        match = error_line.match(line)
        if match:
            return passed, match.group(1), match.group(2)
    return passed, None, None


designs = {}
references = {}
passed = 0
failed = 0
for name, target, plusargs, expected in read_list(listing):
    started = time.time()

    # A revision may carry other clock periods as REVISION@CORExRING, in ns
    revision, _, ratio = target.partition("@")
    clocks = tuple(float(value) for value in ratio.split("x")) if ratio else None
    if revision not in designs:
        with open(os.path.join(root, "designs", revision + ".json")) as handle:
            designs[revision] = json.load(handle)
    design = designs[revision]
    run_name = ",".join(argument.lstrip("+") for argument in plusargs)

    # Run the unchanged RTL once for each revision and run, which must pass
    key = (target, run_name)
    if key not in references:
        folder = os.path.join(work, "reference." + target)
        files = os.path.join(folder, "files.f")
        if not any(done == target for done, _ in references):
            file_list(design, rtl_copy(design, folder, None), files, clocks)
        references[key] = run(design, files, plusargs, os.path.join(folder, "run.%s.log" % run_name), clocks)[0]
        print("%s  unchanged %s, %s" % ("PASS" if references[key] else "FAIL", target, run_name), flush=True)
    if not references[key]:
        print("FAIL  %s on %s: the unchanged RTL fails %s, so the mutant tells nothing" % (name, target, run_name))
        failed += 1
        continue

    # Run the mutant, which must fail with the listed first error
    folder = os.path.join(work, "%s.%s" % (name, target))
    files = os.path.join(folder, "files.f")
    log = os.path.join(folder, "run.%s.log" % run_name)
    rtl = rtl_copy(design, folder, os.path.join(os.path.dirname(listing), name + ".patch"))
    file_list(design, rtl, files, clocks)
    bench_passed, when, error = run(design, files, plusargs, log, clocks)
    if bench_passed or error is None:
        verdict = "survived: %s passes" % run_name
    elif not re.search(expected, error):
        verdict = "failed with another error: [%s] %s" % (when, error)
    else:
        verdict = None
    if verdict:
        failed += 1
        print("FAIL  %s on %s %s (%.1f s), see %s" % (name, target, verdict, time.time() - started, log), flush=True)
    else:
        passed += 1
        print("PASS  %s on %s caught by %s (%.1f s)\n      first error at %s: %s"
              % (name, target, run_name, time.time() - started, when, error), flush=True)

print("hand mutants: %d passed, %d failed" % (passed, failed))
sys.exit(1 if failed or not passed else 0)
