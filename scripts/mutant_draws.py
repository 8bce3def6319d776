#!/usr/bin/env python3
"""Mutant draws of the sign-off command over several revisions and seeds."""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Default set: seeds 2 to 6 on base and final, 2 to 6 on the ECO revisions, both fast grades and
# the compact derivative
DEFAULT_DRAWS = ["base:default", "final:default", "base_eco1:default", "final_eco1:default",
                 "base_eco2:default", "final_eco2:default"]
DEFAULT_DRAWS += ["%s:%d" % (revision, seed) for revision in ("base", "final") for seed in range(2, 7)]
DEFAULT_DRAWS += ["%s:%d" % (revision, seed) for revision in ("base_eco1", "base_eco2") for seed in range(2, 7)]
DEFAULT_DRAWS += ["%s:%d" % (revision, seed) for revision in ("final_eco1", "final_eco2") for seed in (5, 6)]
DEFAULT_DRAWS += ["fast:default"] + ["fast:%d" % seed for seed in range(2, 7)]
DEFAULT_DRAWS += ["fast_lp:default"] + ["fast_lp:%d" % seed for seed in range(2, 7)]
DEFAULT_DRAWS += ["compact:default"] + ["compact:%d" % seed for seed in range(2, 7)]

parser = argparse.ArgumentParser()
parser.add_argument("draws", nargs="*", default=DEFAULT_DRAWS, help="REVISION:SEED, or REVISION:default")
parser.add_argument("--out", default=os.path.join(root, "build", "mutant_draws"))
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--table-only", action="store_true", help="read the reports of an earlier run")
parser.add_argument("--before", help="folder of earlier draws of the same seeds, for a column of their counts")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)


def folder_of(draw):
    revision, seed = draw.split(":")
    return os.path.join(arguments.out, "%s_s%s" % (revision, seed))


# Run one draw in its own folder
def run_draw(draw):
    revision, seed = draw.split(":")
    # Run the fast grades and the compact derivative from their own configurations, which take no variant
    if revision in ("fast", "fast_lp", "compact"):
        command = ["signoff", "run", "signoff/limpet_sfb_%s.toml" % revision]
    else:
        command = ["signoff", "run", "signoff/limpet_sfb.toml", "-D", "variant=" + revision]
    command += ["--only", "mutants", "-j", str(arguments.threads), "--out", folder_of(draw)]
    if seed != "default":
        command += ["--seed", seed]
    started = time.time()
    with open(folder_of(draw) + ".log", "w") as handle:
        result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    print("draw %s: exit %d after %.0f s" % (draw, result.returncode, time.time() - started), flush=True)
    return result.returncode


failed = []
if not arguments.table_only:
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for draw, code in zip(arguments.draws, pool.map(run_draw, arguments.draws)):
            if code != 0:
                failed.append(draw)

# Read each report; a missing or unread report fails the run
def read_counts(folder, draw):
    revision, seed = draw.split(":")
    report = os.path.join(folder, "%s_s%s" % (revision, seed), "report.json")
    try:
        with open(report) as handle:
            check = json.load(handle)["checks"]["mutants"]
    except (OSError, KeyError, ValueError) as error:
        return None, "no mutants report (%s)" % error
    counts = {}
    for item in check["items"]:
        found = re.search(r"(\d+) of (\d+) caught", item["text"])
        if not found:
            return None, "unread item text: %s" % item["text"]
        proved = re.search(r"(\d+) others proved equivalent", item["text"])
        aside = re.search(r"(\d+) set aside", item["text"])
        counts[item["name"]] = found.groups() + (proved.group(1) if proved else "0", aside.group(1) if aside else "0")
    survivors = [re.sub(r"^survivor \d+ \((\w+)\): (\S+/)?", r"(\1) ", note) for note in check.get("notes", [])
                 if note.startswith("survivor ")]
    return (check["status"], counts, survivors), None


def cell(counts, name):
    if counts is None:
        return "not kept"
    if name not in counts:
        return "not read"
    caught, drawn, proved, aside = counts[name]
    return ("%s of %s" % (caught, drawn) + (", %s proved" % proved if proved != "0" else "")
            + (", %s set aside" % aside if aside != "0" else ""))


rows = []
for draw in arguments.draws:
    revision, seed = draw.split(":")
    result, error = read_counts(arguments.out, draw)
    if error:
        print("draw %s: %s" % (draw, error))
        failed.append(draw)
        continue
    before = read_counts(arguments.before, draw)[0] if arguments.before else None
    rows.append((revision, seed, result, before))

# Print the table as reStructuredText
headers = ["Revision", "Seed"] + (["All, before", "All", "Control, before", "Control"] if arguments.before
                                  else ["All", "Control"]) + ["Survivors"]
widths = "14 8 " + ("10 10 10 10 " if arguments.before else "13 13 ") + ("38" if arguments.before else "52")
lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + widths, ""]
lines += ["   * - " + headers[0]] + ["     - " + header for header in headers[1:]]
for revision, seed, (status, counts, survivors), before in rows:
    cells = []
    for name in ("all", "control"):
        if arguments.before:
            cells.append(cell(before[1] if before else None, name))
        cells.append(cell(counts, name))
    lines += ["   * - ``%s``" % revision, "     - %s" % seed] + ["     - %s" % text for text in cells]
    lines += ["     - %s" % ("; ".join("``%s``" % text for text in survivors) if survivors else "none")]
table = os.path.join(arguments.out, "draws.rst")
with open(table, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("%d draws, %d failed or unread%s" % (len(arguments.draws), len(failed),
                                          ": " + ", ".join(sorted(set(failed))) if failed else ""))
sys.exit(1 if failed else 0)
