#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# Class patterns
# The clock network is every instance the clock tree builder named clkbuf_*, whatever its cell,
# and every dlclkp or sdlclkp gate. Cells of the clkbuf and clkinv kinds with other names are
# repair buffers on data nets, so they count as combinational.
STD_PREFIX = "sky130_fd_sc_hd__"
SEQUENTIAL_CELLS = re.compile(r"(df|edf|sdf|sedf|dlx|dlr|srdl|srsdf)")
CLOCK_GATE_CELLS = re.compile(r"s?dlclkp")
PHYSICAL_CELLS = re.compile(r"(fill|decap|tapvpwrvgnd|tap|diode|conb)")
CLOCK_TREE_NAMES = re.compile(r"(clkbuf|clkload|cts)_")
REPAIR_NAMES = re.compile(r"(rebuffer|load_slew|max_cap|antbuf|hold|input|output|wire|split)\d")
# The netlist gives no pin directions, so outputs are known by name
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLASSES = [
    ("sram_fixed", "SRAM fixed"),
    ("sram_clock", "SRAM clock pins"),
    ("sram_other", "SRAM outputs and leakage"),
    ("clock", "Clock network"),
    ("sequential", "Sequential"),
    ("combinational", "Combinational"),
    ("others", "Others"),
]
PLACEMENT_UNITS = (None, "clock tree", "spares", "fill, taps, diodes")
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


# Read the instance table as sign-off wrote it
def read_instances(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}:1: unexpected header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line {line[:100]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise Failure(f"{path}:{number}: columns do not add up to total_w")
        rows.append((fields[0], fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


# Fixed power per macro cell, from the limits or one figure for every SRAM
def macro_fixed(arguments, rows):
    if arguments.macro_mw is not None:
        return {cell: arguments.macro_mw for _, cell, *_ in rows if cell.startswith("sky130_sram_")}
    with open(need(Path(arguments.limits)), "rb") as handle:
        limits = tomllib.load(handle)
    table = limits.get("power", {}).get("macro_mw")
    if not table:
        raise Failure(f"{arguments.limits}: no [power.macro_mw] table")
    return {cell: float(value) for cell, value in table.items()}


# Find the pins that carry each macro's internal power in its liberty
def internal_power_pins(power_tcl, cells):
    match = re.search(r"set ::so::libs \[list (.*)\]", need(power_tcl).read_text())
    if not match:
        raise Failure(f"{power_tcl}: no liberty list")
    found = {}
    for library in re.findall(r'"([^"]+)"', match.group(1)):
        text = need(Path(library)).read_text()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            if cell.group(1) not in cells:
                continue
            following = re.search(r"\bcell\s*\(", text[cell.end():])
            body = text[cell.end(): cell.end() + following.start() if following else len(text)]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = re.search(r"\b(pin|bus)\s*\(", body[pin.end():])
                block = body[pin.end(): pin.end() + following.start() if following else len(body)]
                pins[pin.group(2)] = (block.count("internal_power"), re.search(r"clock\s*:\s*true", block) is not None)
            found[cell.group(1)] = {name: value for name, value in pins.items() if value[0]}
    return found


# Read the routed netlist: each instance's cell and nets, and the output ports
def read_netlist(path):
    text = need(path).read_text()
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+);", text, re.M))
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body, re.S):
            nets = [net.strip().lstrip("\\").strip() for net in pin.group(2).strip("{} \n").split(",")]
            pins[pin.group(1)] = [net for net in nets if net]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, outputs


# Read the toggle rate of each output pin that sign-off annotated
def read_activity(path):
    rates = {}
    for line in need(path).read_text().splitlines():
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def classify(name, cell, fixed):
    if cell in fixed or cell.startswith("sky130_sram_"):
        return "sram"
    if not cell.startswith(STD_PREFIX):
        raise Failure(f"{name}: cell {cell} is neither a standard cell nor a known macro")
    kind = cell[len(STD_PREFIX):]
    if name.startswith("spare_") or PHYSICAL_CELLS.match(kind):
        return "others"
    if CLOCK_GATE_CELLS.match(kind) or CLOCK_TREE_NAMES.match(name):
        return "clock"
    if SEQUENTIAL_CELLS.match(kind):
        return "sequential"
    return "combinational"


def named_unit(name):
    if CLOCK_TREE_NAMES.match(name):
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"(FILLER|TAP|ANTENNA|PHY|DECAP)_", name):
        return "fill, taps, diodes"
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0].startswith("gen_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


# Charge each unnamed cell to the unit its loads belong to, passing back from the named registers
def attribute_units(instances, outputs):
    sinks = sinks_of(instances)
    units = {name: named_unit(name) for name in instances}
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in instances.items():
            if units[name] is not None:
                continue
            votes = Counter()
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        if net.split("[")[0] in outputs:
                            votes["ports"] += 1
                        votes.update(units[sink] for sink in sinks[net] if units[sink] not in PLACEMENT_UNITS)
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
    return {name: unit or "other" for name, unit in units.items()}


def sinks_of(instances):
    if not hasattr(sinks_of, "table"):
        sinks_of.table = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS and not pin.startswith("dout"):
                    for net in nets:
                        sinks_of.table[net].append(name)
    return sinks_of.table


def drivers_of(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                for net in nets:
                    drivers[net] = name
    return drivers


# Follow each clock buffer up to the port or clock gate at its root
def clock_roots(instances):
    drivers = drivers_of(instances)
    roots = {}
    for name, (cell, pins) in instances.items():
        if not CLOCK_TREE_NAMES.match(name):
            continue
        current = name
        for _ in range(64):
            net = instances[current][1].get("A", [None])[0]
            driver = drivers.get(net)
            if driver is None or not CLOCK_TREE_NAMES.match(driver):
                roots[name] = net if driver is None else driver
                break
            current = driver
    return roots


def percent(value, total):
    return 100.0 * value / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class and by unit")
    parser.add_argument("run", help="sign-off output folder")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--limits", help="limits file holding [power.macro_mw]")
    source.add_argument("--macro-mw", type=float, help="fixed power of every SRAM macro in mW")
    parser.add_argument("--top", type=int, default=12, help="switching drivers listed")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        print(f"Power breakdown of {run}")
        report = json.loads(need(run / "report.json").read_text())
        figures = report.get("figures", report)
        if "power_mw" not in figures:
            raise Failure(f"{run / 'report.json'}: no power_mw figure")
        rows = read_instances(run / "power" / "instances.tsv")
        fixed = macro_fixed(arguments, rows)
        print(f"Read {len(rows)} instances, workload {figures.get('workload_ns', 0.0):.0f} ns")

        # Sort each instance into its class
        parts = defaultdict(float)
        by_cell = defaultdict(lambda: [0, 0.0])
        classes = {}
        macros = []
        for name, cell, internal, switching, leakage, total in rows:
            kind = classify(name, cell, fixed)
            classes[name] = kind
            if kind == "sram":
                if cell not in fixed:
                    raise Failure(f"{name}: no fixed power for macro {cell}")
                parts["sram_fixed"] += fixed[cell]
                parts["sram_clock"] += internal
                parts["sram_other"] += switching + leakage
                macros.append((name, cell, fixed[cell], internal, switching, leakage))
            else:
                parts[kind] += total
                by_cell[(kind, cell)][0] += 1
                by_cell[(kind, cell)][1] += total

        # Check that the macros' internal power sits on their clock pins alone
        pins = internal_power_pins(run / "power" / "power.tcl", {cell for _, cell, *_ in macros})
        for cell in sorted({cell for _, cell, *_ in macros}):
            carriers = pins.get(cell)
            if carriers is None:
                raise Failure(f"no liberty cell {cell} in the libraries of power.tcl")
            described = ", ".join(f"{pin} ({count} groups{', clock' if clock else ''})" for pin, (count, clock) in carriers.items())
            print(f"Internal power of {cell} in its liberty: {described}")
            if not carriers or not all(clock for _, clock in carriers.values()):
                raise Failure(f"{cell}: internal power on pins that are not clocks, so the clock pins cannot be separated")

        # Add up and compare with the sign-off figures
        total = sum(parts.values())
        print()
        print(f"{'Class':28} {'mW':>9} {'%':>7}")
        for key, label in CLASSES:
            print(f"{label:28} {parts[key]:9.3f} {percent(parts[key], total):7.2f}")
        print(f"{'Total':28} {total:9.3f} {100.0:7.2f}")
        print(f"{'Sign-off power_mw':28} {figures['power_mw']:9.3f}")
        failures = []
        if abs(total - figures["power_mw"]) > TOLERANCE_MW:
            failures.append(f"parts add up to {total:.3f} mW, sign-off power_mw is {figures['power_mw']:.3f} mW")
        macro_total = parts["sram_fixed"] + parts["sram_clock"] + parts["sram_other"]
        if "macro_power_mw" in figures and abs(macro_total - figures["macro_power_mw"]) > TOLERANCE_MW:
            failures.append(f"SRAM parts add up to {macro_total:.3f} mW, sign-off macro_power_mw is {figures['macro_power_mw']:.3f} mW")
        for key, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw")):
            if figure in figures:
                print(f"{'Sign-off ' + figure:28} {figures[figure]:9.3f}  (this script: {parts[key]:.3f})")

        print()
        print(f"{'Macro':36} {'Fixed':>7} {'Clock pins':>10} {'Outputs':>8} {'Leakage':>8}")
        for name, cell, fixed_mw, internal, switching, leakage in macros:
            print(f"{name:36} {fixed_mw:7.3f} {internal:10.3f} {switching:8.4f} {leakage:8.4f}")

        print()
        print("Cells of each standard-cell class")
        for (kind, cell), (count, power) in sorted(by_cell.items(), key=lambda item: -item[1][1])[:20]:
            print(f"  {kind:14} {cell:36} {count:6} {power:8.3f} mW")

        # Charge every instance to its unit
        instances, outputs = read_netlist(run / "layout" / "final.v")
        missing = [name for name in classes if classes[name] != "others" and name not in instances]
        if missing:
            raise Failure(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")
        units = attribute_units(instances, outputs)
        table = defaultdict(lambda: defaultdict(float))
        for name, cell, internal, switching, leakage, total_mw in rows:
            unit = units.get(name) or named_unit(name) or "other"
            kind = classes[name]
            if kind == "sram":
                table[unit]["sram_fixed"] += fixed[cell]
                table[unit]["sram_clock"] += internal
                table[unit]["sram_other"] += switching + leakage
            else:
                table[unit][kind] += total_mw
        print()
        print(f"{'Unit':22} {'Total':>8} {'SRAM':>8} {'Clock':>7} {'Seq':>7} {'Comb':>7} {'Other':>7} {'%':>6}")
        for unit, values in sorted(table.items(), key=lambda item: -sum(item[1].values())):
            sram = values["sram_fixed"] + values["sram_clock"] + values["sram_other"]
            unit_total = sum(values.values())
            print(f"{unit:22} {unit_total:8.3f} {sram:8.3f} {values['clock']:7.3f} {values['sequential']:7.3f} "
                  f"{values['combinational']:7.3f} {values['others']:7.3f} {percent(unit_total, total):6.2f}")
        unit_sum = sum(sum(values.values()) for values in table.values())
        if abs(unit_sum - total) > TOLERANCE_MW:
            failures.append(f"units add up to {unit_sum:.3f} mW, classes to {total:.3f} mW")

        # Split the clock tree by the port or gate at its root
        roots = clock_roots(instances)
        tree = defaultdict(lambda: [0, 0.0])
        power = {name: total_mw for name, _, _, _, _, total_mw in rows}
        for name, root in roots.items():
            label = root if root in ("core_clk", "ring_clk") else f"{units.get(root, root)} gate"
            tree[label][0] += 1
            tree[label][1] += power.get(name, 0.0)
        print()
        print("Clock tree by root")
        for label, (count, mw) in sorted(tree.items(), key=lambda item: -item[1][1]):
            print(f"  {label:30} {count:4} buffers {mw:8.3f} mW")

        # Count the loads that each clock root reaches through its buffers
        loads = defaultdict(Counter)
        for name, (cell, cell_pins) in instances.items():
            if CLOCK_TREE_NAMES.match(name):
                continue
            for pin, nets in cell_pins.items():
                if pin in OUTPUT_PINS or not nets or not nets[0].startswith("clknet_"):
                    continue
                buffer = next((driver for driver, (_, driver_pins) in [(nets[0].replace("clknet_", "clkbuf_", 1), instances.get(nets[0].replace("clknet_", "clkbuf_", 1), ("", {})))] if driver_pins), None)
                root = roots.get(buffer)
                if root is None:
                    continue
                label = root if root in ("core_clk", "ring_clk") else f"{units.get(root, root)} gate"
                kind = "macro clock pins" if classes.get(name) == "sram" else "clock gates" if classes.get(name) == "clock" else "registers"
                loads[label][(units.get(name, "other"), kind)] += 1
        for label in ("core_clk", "ring_clk"):
            print(f"Loads of the {label} tree before any gate")
            for (unit, kind), count in sorted(loads[label].items(), key=lambda item: (-item[1], item[0])):
                print(f"  {unit:22} {kind:18} {count:5}")

        # Split the core_clk leaves by whether a gate or macro hangs on them
        leaf_power = defaultdict(float)
        for name, root in roots.items():
            if root != "core_clk" or "_leaf_" not in name:
                continue
            net = instances[name][1].get("X", instances[name][1].get("Y", [""]))[0]
            kinds = {classes.get(sink) for sink in sinks_of(instances).get(net, [])}
            leaf_power["registers only" if kinds <= {"sequential"} else "gates or macros"] += power.get(name, 0.0)
        for label, mw in sorted(leaf_power.items()):
            print(f"core_clk leaf buffers with {label}: {mw:.3f} mW")

        # Trace repair buffers back to what drives them
        drivers = drivers_of(instances)
        origins = defaultdict(float)
        for name, cell, internal, switching, leakage, total_mw in rows:
            if classes[name] != "combinational":
                continue
            if not REPAIR_NAMES.match(name):
                origins[("synthesized logic", units[name])] += total_mw
                continue
            source = name
            while REPAIR_NAMES.match(source):
                source = drivers.get(instances[source][1].get("A", [""])[0], "port")
            origin = "repair buffers after an SRAM" if classes.get(source) == "sram" else "other repair buffers"
            origins[(origin, units[name])] += total_mw
        print()
        print("Combinational power by origin")
        for origin in ("repair buffers after an SRAM", "other repair buffers", "synthesized logic"):
            parts_of = {unit: mw for (kind, unit), mw in origins.items() if kind == origin}
            largest = ", ".join(f"{unit} {mw:.3f}" for unit, mw in sorted(parts_of.items(), key=lambda item: -item[1])[:4])
            print(f"  {origin:30} {sum(parts_of.values()):7.3f} mW  ({largest})")

        # List the standard cells that switch the most
        rates = read_activity(run / "activity" / "activity.tcl")
        print()
        print("Largest switching drivers outside the clock network")
        ranked = sorted((row for row in rows if classes[row[0]] not in ("sram", "clock")), key=lambda row: -row[3])
        for name, cell, internal, switching, leakage, total_mw in ranked[:arguments.top]:
            cell_pins = instances.get(name, ("", {}))[1]
            outputs_driven = [(pin, nets[0]) for pin, nets in cell_pins.items() if pin in OUTPUT_PINS and nets]
            net = outputs_driven[0][1] if outputs_driven else "?"
            rate = rates.get(f"{name}.{outputs_driven[0][0]}") if outputs_driven else None
            toggles = f"{rate / 1e6:7.1f} M/s" if rate is not None else "      ?"
            print(f"  {switching:7.4f} mW {toggles} {units.get(name, '?'):20} {name} ({cell[len(STD_PREFIX):]}) to {net}")

        if failures:
            for failure in failures:
                print(f"FAIL: {failure}")
            print(f"Power breakdown FAIL: {len(failures)} findings")
            return 1
        print(f"Power breakdown PASS: {len(CLASSES)} classes and {len(table)} units add up to {figures['power_mw']:.3f} mW")
        return 0
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("Power breakdown FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
