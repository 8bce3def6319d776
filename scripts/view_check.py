#!/usr/bin/env python3
# Hand-off view check

import argparse
import bisect
import re
import sys
from pathlib import Path

TOP = "limpet_sfb"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
FAST_TO_SLOW = ["ff_n40C_1v95", "tt_025C_1v80", "ss_100C_1v60"]

# Points at which every table is read: a moderate slew on both sides of an arc, and the
# SDC's 0.020 pF output load
SLEW = 0.05
LOAD = 0.020

# The clock tree paths of the Liberty and the insertion range of the clock report are both the
# earliest and the latest clock sink of the same layout, midway between early and late arrival.
# They differ only by the slew at the clock pin, which moves the table by 20 ps at the slow
# corner, so 0.1 ns is ample and stays below the tree's 150 ps skew bound. The report drives the
# clock ports ideally, so the tree tables are read at zero slew.
INSERTION_TOLERANCE = 0.10
CLOCK_SLEW = 0.0

findings = []


def report(kind, text):
    findings.append(kind)
    print(f"{kind}: {text}", flush=True)


class ParseError(Exception):
    pass


# Liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def first(self, name, default=None):
        values = self.attrs.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token, match.start()
    yield None, len(text)


def parse_liberty(text):
    stream = tokens(text)
    token, where = next(stream)

    def line():
        return text.count("\n", 0, where) + 1

    def advance():
        nonlocal token, where
        token, where = next(stream)

    def expect(wanted):
        if token != wanted:
            raise ParseError(f"line {line()}: expected {wanted!r}, found {token!r}")
        advance()

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def arguments():
        args = []
        expect("(")
        while token != ")":
            if token is None:
                raise ParseError(f"line {line()}: unclosed argument list")
            if token != ",":
                args.append(unquote(token))
            advance()
        advance()
        return args

    def body(group):
        while token != "}":
            if token is None:
                raise ParseError(f"line {line()}: group {group.kind} is not closed")
            name = token
            advance()
            if token == ":":
                advance()
                words = []
                while token != ";":
                    if token in (None, "{", "}"):
                        raise ParseError(f"line {line()}: attribute {name} has no ';'")
                    words.append(unquote(token))
                    advance()
                advance()
                group.attrs.setdefault(name, []).append(" ".join(words))
            elif token == "(":
                args = arguments()
                if token == "{":
                    advance()
                    child = Group(name, args)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if token == ";":
                        advance()
                    group.attrs.setdefault(name, []).append(args)
            else:
                raise ParseError(f"line {line()}: unexpected {token!r} after {name}")

    name = token
    advance()
    root = Group(name, arguments())
    expect("{")
    body(root)
    expect("}")
    if token is not None:
        raise ParseError(f"line {line()}: text after the library group")
    return root


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


class Table:
    """A lookup table with its template's variables, read by linear interpolation."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.first(f"variable_{axis}") if template else None
            index = group.attrs.get(f"index_{axis}") or (template.attrs.get(f"index_{axis}") if template else None)
            if variable is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        rows = [numbers([row]) for row in group.attrs["values"][0]]
        self.rows = rows

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            flat = [value for row in self.rows for value in row]
            return interpolate(self.indices[0], flat, point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    k = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[k], index[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


POINT = {
    "input_net_transition": SLEW,
    "related_pin_transition": SLEW,
    "constrained_pin_transition": SLEW,
    "total_output_net_capacitance": LOAD,
}


class LibertyView:
    def __init__(self, path):
        root = parse_liberty(path.read_text())
        self.name = root.args[0] if root.args else ""
        self.templates = {group.args[0]: group for group in root.children("lu_table_template")}
        cells = [cell for cell in root.children("cell") if cell.args and cell.args[0] == TOP]
        if not cells:
            raise ParseError(f"no cell {TOP}")
        cell = cells[0]
        self.pins = {}
        for pin in cell.children("pin"):
            self.pins[pin.args[0]] = pin
        for bus in cell.children("bus"):
            for pin in bus.children("pin"):
                if "direction" not in pin.attrs and "direction" in bus.attrs:
                    pin.attrs["direction"] = bus.attrs["direction"]
                self.pins[pin.args[0]] = pin

    def arcs(self, port):
        return self.pins[port].children("timing")

    def arc_value(self, arc, tables, pick):
        values = [Table(table, self.templates).at(POINT)
                  for kind in tables for table in arc.children(kind) if "values" in table.attrs]
        return pick(values) if values else None


# Other views

def lef_ports(path):
    ports = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name = words[1]
            ports[name] = {"direction": None, "use": "SIGNAL"}
        elif name and words[:1] == ["DIRECTION"]:
            ports[name]["direction"] = words[1].lower()
        elif name and words[:1] == ["USE"]:
            ports[name]["use"] = words[1]
        elif name and words == ["END", name]:
            name = None
    return {port: entry["direction"] for port, entry in ports.items() if entry["use"] not in ("POWER", "GROUND")}


def netlist_ports(path):
    text = path.read_text()
    start = text.find(f"module {TOP} ")
    if start < 0:
        start = text.find(f"module {TOP}(")
    if start < 0:
        raise ParseError(f"no module {TOP}")
    end = text.find("endmodule", start)
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(text[start:end]):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def sdc_ports(words):
    found = []
    for group in re.findall(r"\[get_ports\s+\{([^}]*)\}\]|\[get_ports\s+([^\]\s]+)\]", words):
        found.extend((group[0] or group[1]).split())
    return found


class Mode:
    def __init__(self, path, name):
        self.name = name
        text = path.read_text().replace("\\\n", " ")
        self.clocks = {}
        self.input_clock = {}
        self.output_clock = {}
        self.case = {}
        self.hold_dropped = set()
        self.max_delay_from = set()
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]", line)
            if words[0] == "create_clock":
                name = re.search(r"-name\s+(\S+)", line).group(1)
                for port in sdc_ports(line):
                    self.clocks[port] = name
            elif words[0] in ("set_input_delay", "set_output_delay") and clock:
                target = self.input_clock if words[0] == "set_input_delay" else self.output_clock
                for port in sdc_ports(line):
                    target.setdefault(port, set()).add(clock.group(1))
            elif words[0] == "set_case_analysis":
                for port in sdc_ports(line):
                    self.case[port] = words[1]
            elif words[0] == "set_false_path" and "-hold" in words:
                source = re.search(r"-from\s+(.*?)(?:\s-to\s|$)", line)
                if source:
                    self.hold_dropped.update(sdc_ports(source.group(1)))
            elif words[0] == "set_max_delay":
                source = re.search(r"-from\s+(.*?)(?:\s-to\s|$)", line)
                if source:
                    self.max_delay_from.update(sdc_ports(source.group(1)))


def clock_report_means(path):
    means = {}
    corner = None
    for line in path.read_text().splitlines():
        heading = re.match(r"Clock arrival at (\S+),", line)
        if heading:
            corner = heading.group(1)
            continue
        clock = re.match(r"(\w+): period ", line)
        if clock:
            name = clock.group(1)
            continue
        figures = re.search(r"insertion delay ([\d.]+) to ([\d.]+) ns, register mean ([\d.]+) ns", line)
        if figures and corner:
            means[("func", corner, name)] = tuple(float(value) for value in figures.groups())
        shifted = re.match(r"(\w+) in shift: sinks at ([\d.]+) to ([\d.]+) ns, register mean ([\d.]+) ns", line)
        if shifted and corner:
            means[("shift", corner, shifted.group(1))] = tuple(float(value) for value in shifted.groups()[1:])
    return means


# Checks

def check_ports(view, corner, lef, netlist):
    for source, ports in (("LEF", lef), ("netlist", netlist)):
        for port, direction in sorted(ports.items()):
            pin = view.pins.get(port)
            if pin is None:
                report("FAIL", f"{corner}: {source} port {port} is missing from the Liberty")
            elif pin.first("direction") != direction:
                report("FAIL", f"{corner}: {port} is {pin.first('direction')} in the Liberty, {direction} in the {source}")
    for port in sorted(set(view.pins) - set(lef)):
        report("FAIL", f"{corner}: Liberty pin {port} is not a port of the LEF")
    missing = [port for port, pin in view.pins.items()
               if pin.first("direction") == "input" and float(pin.first("capacitance", "0")) <= 0.0]
    for port in sorted(missing):
        report("FAIL", f"{corner}: input {port} has no capacitance")
    inputs = sum(1 for pin in view.pins.values() if pin.first("direction") == "input")
    if not missing:
        report("ok", f"{corner}: {len(view.pins)} pins match the LEF and the netlist, all {inputs} inputs have a capacitance")


def arc_summary(arcs):
    names = sorted({f"{arc.first('timing_type', 'combinational')}"
                    + (f"/{arc.first('related_pin')}" if arc.first("related_pin") else "") for arc in arcs})
    return ", ".join(names) if names else "no arcs"


def check_arcs(view, corner, func, shift):
    # func is the mode the view was written for, shift the other one
    counts = {"inputs": 0, "outputs": 0}
    for port in sorted(view.pins, key=port_order):
        pin = view.pins[port]
        arcs = view.arcs(port)
        direction = pin.first("direction")
        types = {(arc.first("timing_type"), arc.first("related_pin")) for arc in arcs}
        is_clock = pin.first("clock") == "true"

        if port in func.clocks:
            clock = func.clocks[port]
            tree = {kind for kind, _ in types} >= {"min_clock_tree_path", "max_clock_tree_path"}
            if not is_clock:
                report("FAIL", f"{corner}: {port} is the source of {clock} but not a clock pin in the Liberty")
            elif not tree:
                report("FAIL", f"{corner}: clock {port} has no min and max clock tree path ({arc_summary(arcs)})")
            else:
                report("ok", f"{corner}: {port} is a clock pin with its clock tree paths")
            continue
        if is_clock:
            report("FAIL", f"{corner}: {port} is a clock pin in the Liberty, but no clock of the SDC starts there")

        if port in func.case:
            held = f"held at {func.case[port]} in {func.name} and {shift.case.get(port, 'no value')} in {shift.name}"
            if port in shift.case:
                report("exception", f"{corner}: {port} has {arc_summary(arcs)}; {held} by case analysis, "
                       "so it is a static input with no timing at the block")
            else:
                report("FAIL", f"{corner}: {port} is {held}, so {shift.name} mode times it, and the Liberty has {arc_summary(arcs)}")
            continue

        clocks = func.input_clock.get(port) if direction == "input" else func.output_clock.get(port)
        if not clocks:
            report("FAIL", f"{corner}: {port} has no clock in the {func.name} SDC ({arc_summary(arcs)})")
            continue
        if len(clocks) > 1:
            report("FAIL", f"{corner}: {port} is timed against {', '.join(sorted(clocks))} in the {func.name} SDC")
            continue
        clock = next(iter(clocks))
        shift_clocks = (shift.input_clock if direction == "input" else shift.output_clock).get(port, set())
        if shift_clocks != {clock}:
            report("FAIL", f"{corner}: {port} is on {clock} in {func.name} but on {', '.join(sorted(shift_clocks)) or 'no clock'} "
                   f"in {shift.name}, so the modes disagree on its clock")
        foreign = sorted({related for _, related in types if related and related != clock})
        is_reset = port in func.hold_dropped and port in func.max_delay_from
        if foreign and is_reset:
            report("exception", f"{corner}: reset {port} also has arcs related to {', '.join(foreign)}; its release "
                   f"reaches that clock's registers in {func.name} mode, bounded by the SDC's max delay from the pin")
        elif foreign:
            report("FAIL", f"{corner}: {port} has arcs related to {', '.join(foreign)}, but the SDC clocks it on {clock}")

        if direction == "output":
            counts["outputs"] += 1
            if ("rising_edge", clock) not in types:
                report("FAIL", f"{corner}: output {port} has no rising_edge arc from {clock} ({arc_summary(arcs)})")
            continue

        counts["inputs"] += 1
        if is_reset:
            wanted = {("setup_rising", clock)} | {("recovery_rising", clock)}
            if types & wanted:
                report("exception", f"{corner}: {port} has {arc_summary(arcs)}; the reset is asserted asynchronously "
                       f"and its release is bounded by a max delay, so it has no hold arc")
            else:
                report("FAIL", f"{corner}: reset {port} has no setup or recovery arc to {clock} ({arc_summary(arcs)})")
            continue
        for kind in ("setup_rising", "hold_rising"):
            if (kind, clock) not in types:
                report("FAIL", f"{corner}: input {port} has no {kind} arc to {clock} ({arc_summary(arcs)})")
    report("ok", f"{corner}: arcs looked at on {counts['inputs']} inputs and {counts['outputs']} outputs")


def port_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def late_delay(view, port):
    arcs = [arc for arc in view.arcs(port) if arc.first("timing_type") == "rising_edge"]
    values = [view.arc_value(arc, ("cell_rise", "cell_fall"), max) for arc in arcs]
    values = [value for value in values if value is not None]
    return max(values) if values else None


def setup_time(view, port):
    arcs = [arc for arc in view.arcs(port) if arc.first("timing_type") == "setup_rising"]
    values = [view.arc_value(arc, ("rise_constraint", "fall_constraint"), max) for arc in arcs]
    values = [value for value in values if value is not None]
    return max(values) if values else None


def clock_tree(view, clock_port, slew=SLEW):
    times = {}
    point = dict(POINT, input_net_transition=slew)
    for arc in view.arcs(clock_port):
        kind = arc.first("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            tables = [table for table in arc.children("cell_rise") if "values" in table.attrs]
            if tables:
                times.setdefault(kind, []).append(Table(tables[0], view.templates).at(point))

    # A clock with sinks on both of its edges has a tree path of each sense; take the earliest and
    # the latest of them
    low = min(times["min_clock_tree_path"]) if "min_clock_tree_path" in times else None
    high = max(times["max_clock_tree_path"]) if "max_clock_tree_path" in times else None
    return low, high


def check_order(views, func):
    present = [corner for corner in FAST_TO_SLOW if corner in views]
    if len(present) < 2:
        report("FAIL", f"{func.name}: fewer than two corners read, so their order cannot be checked")
        return
    clock_ports = {clock: port for port, clock in func.clocks.items()}
    for label, measure in (("clock-to-output", late_delay), ("setup plus clock tree", setup_time)):
        pins = 0
        for port in sorted(views[present[0]].pins, key=port_order):
            if port in func.clocks or port in func.case or port in func.hold_dropped:
                continue
            values = [measure(views[corner], port) for corner in present]
            if None in values:
                continue
            # Setup is read against the block's clock pin, so the faster tree of a faster corner
            # gives a larger setup time. Add the tree back to compare the paths inside the block.
            if measure is setup_time:
                clock = next(iter(func.input_clock.get(port, {None})))
                trees = [clock_tree(views[corner], clock_ports.get(clock, "")) for corner in present]
                if any(None in tree for tree in trees):
                    continue
                values = [value + (tree[0] + tree[1]) / 2 for value, tree in zip(values, trees)]
            pins += 1
            for faster, slower, fast, slow in zip(present, present[1:], values, values[1:]):
                if fast >= slow:
                    report("FAIL", f"{func.name} {port}: {label} {fast:.3f} ns at {faster} is not below {slow:.3f} ns at {slower}")
        report("ok", f"{func.name}: {label} ordered {' < '.join(present)} checked on {pins} pins")


def check_insertion(views, func, means, report_path):
    for corner, view in views.items():
        for port, clock in sorted(func.clocks.items()):
            low, high = clock_tree(view, port, CLOCK_SLEW)
            if low is None or high is None:
                continue
            if (func.name, corner, clock) not in means:
                report("FAIL", f"{func.name} {corner}: {report_path} gives no insertion delay of {clock} in {func.name} mode")
                continue
            first, last, mean = means[(func.name, corner, clock)]
            gaps = (low - first, high - last)
            inside = low - INSERTION_TOLERANCE <= mean <= high + INSERTION_TOLERANCE
            good = inside and max(abs(gap) for gap in gaps) <= INSERTION_TOLERANCE
            report("ok" if good else "FAIL",
                   f"{func.name} {corner}: {clock} insertion delay {low:.3f} to {high:.3f} ns in the Liberty, "
                   f"{first:.3f} to {last:.3f} ns in the clock report ({gaps[0]:+.3f}, {gaps[1]:+.3f} ns), "
                   f"register mean {mean:.3f} ns {'inside' if inside else 'outside'} the Liberty's range, "
                   f"tolerance {INSERTION_TOLERANCE:.2f} ns")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views as chip integration reads them.")
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("--netlist", type=Path, help="netlist of the block, by default the one in the views")
    parser.add_argument("--clock-report", type=Path, required=True, help="clock arrival report of the layout")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()
    print(f"Checking the views in {args.views} against {args.clock_report}", flush=True)

    try:
        lef = lef_ports(args.views / f"{TOP}.lef")
        netlist = netlist_ports(args.netlist or args.views / f"{TOP}.v")
        func = Mode(args.views / f"{TOP}_func.sdc", "func")
        shift = Mode(args.views / f"{TOP}_shift.sdc", "shift")
        means = clock_report_means(args.clock_report)
    except (OSError, ParseError) as error:
        report("FAIL", f"cannot read the views: {error}")
        print("View check FAIL")
        return 1
    if not lef or not netlist or not func.clocks:
        report("FAIL", f"no ports in the LEF ({len(lef)}), the netlist ({len(netlist)}) or no clocks in the func SDC")
    if set(lef) != set(netlist):
        report("FAIL", f"LEF and netlist ports differ: {sorted(set(lef) ^ set(netlist))}")
    if not means:
        report("FAIL", f"no register means in {args.clock_report}")
    # Each mode has its own view of each corner, written from that mode's SDC
    views = {}
    counted = 0
    for mode, other, prefix in ((func, shift, f"{TOP}_"), (shift, func, f"{TOP}_shift_")):
        views[mode.name] = {}
        for corner in args.corners:
            path = args.views / f"{prefix}{corner}.lib"
            label = f"{mode.name} {corner}"
            counted += 1
            try:
                view = LibertyView(path)
            except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
                report("FAIL", f"{label}: cannot read {path.name}: {error}")
                continue
            if view.name != f"{prefix}{corner}":
                report("FAIL", f"{label}: {path.name} names its library {view.name}")
            views[mode.name][corner] = view
            check_ports(view, label, lef, netlist)
            check_arcs(view, label, mode, other)

        # Order of the corners
        check_order(views[mode.name], mode)

        # Insertion delay against the layout's clock report
        check_insertion(views[mode.name], mode, means, args.clock_report)

    failures = findings.count("FAIL")
    read = sum(len(corners) for corners in views.values())
    if failures or read != counted:
        print(f"View check FAIL: {failures} findings")
        return 1
    print(f"View check PASS: {read} views, {len(args.corners)} corners in each of {len(views)} modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
