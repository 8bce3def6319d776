#!/usr/bin/env python3
"""Structural comparison of two synthesized netlists of limpet_sfb.

Gate and net names of a synthesized netlist are numbers that shift with any change, so the two
netlists are compared by structure: each net driven by a gate is named by the gate's type, its
output pin and the names of its input nets, recursively, down to ports and to the outputs of
registers, clock gates and memories, which keep their RTL names. A gate of one netlist is
unchanged when a gate of the same structure stands in the other.

The report counts the gates that keep an exact twin, and the gates in the fan-in cones of each
group of registers (one RTL vector and pin). It fails when a group that --allow does not name
(fnmatch patterns such as 'u_collect.sum[[]*]/D') is new, is gone, or has a cone of at least
--min-gates gates that grew or shrank by more than --tolerance percent. Those are the
arithmetic cones, the multipliers above all, where an equivalence proof between two builds
can stall; smaller cones are listed only.

    netlist_compare.py RELEASE.v PATCHED.v --allow 'u_collect.sum[[]*]/D' ...
"""

import argparse
import collections
import fnmatch
import hashlib
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
STATE_CELLS = re.compile(r"__(dfxtp|dfrtp|dfstp|dfrbp|dfbbp|edfxtp|sdfxtp|sdfrtp|sdfstp|sedfxtp|dlclkp|sdlclkp|dlxtp|dlxtn)_|^sky130_sram_")
NUMBERED = re.compile(r"^_\d+_$")
BUFFER = re.compile(r"__(buf|clkbuf)_\d+$")


def parse(path):
    """Return (cells, ports): cells maps an instance name to (type, {pin: [nets]})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:]
    ports = set()
    for kind, rng, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    cells = {}
    token = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    for match in re.finditer(r"^\s*" + token + r"\s+" + token + r"\s*\((.*?)\);", body, flags=re.M | re.S):
        cell_type, name, pins = match.groups()
        if cell_type in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", pins, flags=re.S):
            value = value.strip()
            if value.startswith("{"):
                nets = [n.strip() for n in value[1:-1].split(",")]
            else:
                nets = [value] if value else []
            connections[pin] = [clean(n) for n in nets]
        cells[clean(name)] = (cell_type, connections)
    if not cells:
        sys.exit(f"FAIL: no cells read from {path}")
    return cells, ports


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def is_output(cell_type, pin):
    if cell_type.startswith("sky130_sram_"):
        return pin.startswith("dout")
    return pin in OUTPUT_PINS


class Structure:
    """Structural names of the nets and gates of one netlist."""

    def __init__(self, cells, ports):
        self.cells = cells
        self.ports = ports
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell_type, connections) in cells.items():
            for pin, nets in connections.items():
                for bit, net in enumerate(nets):
                    if is_output(cell_type, pin):
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin))
        self.memo = {}

    def is_state(self, name):
        return bool(STATE_CELLS.search(self.cells[name][0]))

    def net_name(self, net):
        if net in self.memo:
            return self.memo[net]
        if net not in self.driver:
            result = "leaf:" + net
        else:
            name, pin, bit = self.driver[net]
            if self.is_state(name):
                result = f"state:{name}/{pin}[{bit}]"
            elif BUFFER.search(self.cells[name][0]):
                self.memo[net] = "loop"
                result = self.net_name(self.cells[name][1]["A"][0])
            else:
                self.memo[net] = "loop"
                result = "gate:" + self.gate_name(name) + "/" + pin
        self.memo[net] = result
        return result

    def gate_name(self, name):
        cell_type, connections = self.cells[name]
        if self.is_state(name):
            return "state:" + name
        inputs = []
        for pin in sorted(connections):
            if is_output(cell_type, pin):
                continue
            inputs.append(pin + "=" + ",".join(self.net_name(net) for net in connections[pin]))
        digest = hashlib.sha1((re.sub(r"_\d+$", "", cell_type) + "(" + ";".join(inputs) + ")").encode()).hexdigest()
        return digest

    def ends(self, name):
        """Registers, memories, clock gates and ports that a gate feeds."""
        found = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell_type, connections = self.cells[current]
            for pin, nets in connections.items():
                if not is_output(cell_type, pin):
                    continue
                for net in nets:
                    if net in self.ports:
                        found.add("port " + net)
                    for load, load_pin in self.loads.get(net, []):
                        if self.is_state(load):
                            found.add(f"{load}/{load_pin}")
                        else:
                            stack.append(load)
        return found


def group_of(register, pin):
    """Registers of one RTL vector, by name without bit index and synthesis suffix."""
    return re.sub(r"\[\d+\]", "[*]", register.split("$")[0]) + "/" + pin


def cone_sizes(design):
    """Gates in the fan-in cones of each register group's data pins, buffers left out."""
    sizes = collections.defaultdict(set)
    for name, (cell_type, connections) in design.cells.items():
        if not design.is_state(name):
            continue
        for pin, nets in connections.items():
            if is_output(cell_type, pin) or pin in ("CLK", "GATE", "clk0", "clk1"):
                continue
            group = sizes[group_of(name, pin)]
            stack = list(nets)
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net not in design.driver:
                    continue
                seen.add(net)
                gate = design.driver[net][0]
                if design.is_state(gate):
                    continue
                gate_type, gate_pins = design.cells[gate]
                if not BUFFER.search(gate_type):
                    group.add(gate)
                for gate_pin, gate_nets in gate_pins.items():
                    if not is_output(gate_type, gate_pin):
                        stack.extend(gate_nets)
    return {group: len(gates) for group, gates in sizes.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("--allow", action="append", default=[], help="register groups whose cones may change")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent a cone outside the change may grow or shrink")
    parser.add_argument("--min-gates", type=int, default=500, help="smaller cones are reported, not judged")
    args = parser.parse_args()

    release = Structure(*parse(args.release))
    patched = Structure(*parse(args.patched))
    print(f"cells: release {len(release.cells)}, patched {len(patched.cells)}")

    # Gates with an exact structural twin in the other netlist
    names = {}
    for label, design in (("release", release), ("patched", patched)):
        names[label] = collections.Counter(design.gate_name(name) for name in design.cells)
    same = sum((names["release"] & names["patched"]).values())
    print(f"gates and registers with an exact structural twin: {same} of {len(release.cells)} release cells")

    # Size of each register group's fan-in cones
    before = cone_sizes(release)
    after = cone_sizes(patched)
    failed = False
    changed = 0
    for group in sorted(set(before) | set(after)):
        allowed = any(fnmatch.fnmatch(group, pattern) for pattern in args.allow)
        old = before.get(group)
        new = after.get(group)
        if old is None or new is None:
            state = "new" if old is None else "removed"
            print(f"{'ALLOWED' if allowed else 'FAIL:'} {group} is {state} in the patched netlist")
            failed |= not allowed
            continue
        if old == new:
            continue
        growth = 100.0 * (new - old) / max(old, 1)
        changed += 1
        if allowed:
            print(f"ALLOWED {group}: {old} -> {new} gates ({growth:+.1f}%)")
        elif old < args.min_gates:
            print(f"small: {group}: {old} -> {new} gates ({growth:+.1f}%)")
        elif abs(growth) > args.tolerance:
            failed = True
            print(f"FAIL: {group}: {old} -> {new} gates ({growth:+.1f}%), outside the change")
        else:
            print(f"within {args.tolerance:g}%: {group}: {old} -> {new} gates ({growth:+.1f}%)")
    print(f"register groups: {len(after)}, {changed} with cones of another size")
    if failed:
        return 1
    print(f"PASS: outside the change every cone of {args.min_gates} gates or more keeps its size within {args.tolerance:g}%")
    return 0


if __name__ == "__main__":
    import threading
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 2)
