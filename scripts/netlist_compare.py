#!/usr/bin/env python3
"""Structural comparison of two synthesized netlists of limpet_sfb.

Gate and net names of a synthesized netlist are numbers that shift with any change, so the two
netlists are compared by structure: each net driven by a gate is named by the gate's type, its
output pin and the names of its input nets, recursively, down to ports and to the outputs of
registers, clock gates and memories, which keep their RTL names. A gate of one netlist is
unchanged when a gate of the same structure stands in the other.

The gates that differ are grouped by the registers, memories and ports that they feed, so that
the report says which cones the change touched. It fails when a gate differs outside the cones
that --allow names (fnmatch patterns on the names of the loads).

    netlist_compare.py RELEASE.v PATCHED.v --allow 'u_collect.sum*' ...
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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("--allow", action="append", default=[], help="loads whose cones may change")
    args = parser.parse_args()

    release = Structure(*parse(args.release))
    patched = Structure(*parse(args.patched))
    names = {}
    for label, design in (("release", release), ("patched", patched)):
        names[label] = collections.Counter()
        for name in design.cells:
            names[label][design.gate_name(name)] += 1

    print(f"cells: release {len(release.cells)}, patched {len(patched.cells)}")
    failed = False
    for label, design, other in (("release", release, "patched"), ("patched", patched, "release")):
        left = names[label] - names[other]
        state_new = sorted(n for n in design.cells if design.is_state(n) and ("state:" + n) in left)
        gates = [n for n in design.cells if not design.is_state(n) and design.gate_name(n) in left]
        by_end = collections.Counter()
        outside = []
        for gate in gates:
            ends = design.ends(gate)
            for end in ends:
                by_end[re.sub(r"\[\d+\]", "[*]", end.split("$")[0] + ("/" + end.split("/")[-1] if "/" in end else ""))] += 1
            allowed = [e for e in ends if any(fnmatch.fnmatch(e.split("$")[0], pattern) for pattern in args.allow)]
            if not ends or len(allowed) < len(ends):
                outside.append((gate, sorted(ends)))
        print(f"{label} only: {len(state_new)} registers or memories, {len(gates)} gates")
        for name in state_new:
            print(f"  register {name}")
        for end, count in sorted(by_end.items()):
            print(f"  {count:5d} gates feed {end}")
        for gate, ends in outside[:20]:
            failed = True
            print(f"FAIL: {label} gate {gate} ({design.cells[gate][0]}) feeds a cone outside the change: {', '.join(ends[:6])}")
        if len(outside) > 20:
            print(f"FAIL: and {len(outside) - 20} more gates outside the change")
    if failed:
        return 1
    print("PASS: the netlists differ only in the cones of the change")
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
