#!/usr/bin/env python3
# SRAM clock gate enables

import argparse
import copy
import json
import re
import sys

GATE_PINS = {"CLK", "GATE", "SCE", "GCLK"}
MACRO_PINS = {"clk0", "clk1", "csb0", "csb1"}


def find_pairs(module):
    # Map each net bit to the gates whose clock output drives it
    gates_by_output = {}
    for name, cell in module["cells"].items():
        if GATE_PINS <= set(cell["connections"]):
            for bit in cell["connections"]["GCLK"]:
                gates_by_output.setdefault(bit, []).append(name)

    pairs = []
    faults = []
    for name, cell in sorted(module["cells"].items()):
        pins = cell["connections"]
        if not MACRO_PINS <= set(pins):
            continue
        drivers = [gates_by_output.get(pins[pin][0], []) for pin in ("clk0", "clk1")]
        if any(len(gates) != 1 for gates in drivers):
            faults.append(f"{name}: clk0 and clk1 are not each driven by one clock gate ({drivers})")
            continue
        if drivers[0] != drivers[1]:
            faults.append(f"{name}: clk0 and clk1 come from two gates ({drivers[0][0]}, {drivers[1][0]})")
            continue
        pairs.append((drivers[0][0], name))
    return pairs, faults


def add_output(module, port, bit):
    module["ports"][port] = {"direction": "output", "bits": [bit]}


def main():
    parser = argparse.ArgumentParser(description="Pair each SRAM macro with the clock gate on its clock pins")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", type=int, required=True)
    parser.add_argument("--selects", required=True, help="copy with ~(csb0 & csb1) at each new output")
    parser.add_argument("--enables", required=True, help="copy with the gate's GATE at each new output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]

    # Pair each macro with the gate on its clock pins
    pairs, faults = find_pairs(module)
    for gate, macro in pairs:
        print(f"found {gate} on the clock pins of {macro}")
    for fault in faults:
        print(f"error: {fault}")
    if faults or len(pairs) != args.expect:
        print(f"error: {len(pairs)} gated macros found, {args.expect} expected")
        return 1
    if len({gate for gate, _ in pairs}) != len(pairs):
        print("error: one gate clocks several macros")
        return 1

    # Cut each select net after its driver, so that its readers take a free input of its own
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    cuts = {}
    for gate, macro in pairs:
        for pin in ("csb0", "csb1"):
            bit = module["cells"][macro]["connections"][pin][0]
            if not isinstance(bit, int):
                print(f"{macro}.{pin} is tied to {bit}, not cut")
                continue
            if bit not in cuts:
                port = f"sram_{pin}_" + re.sub(r"[^A-Za-z0-9]+", "_", macro).strip("_")
                module["ports"][port] = {"direction": "input", "bits": [next_bit]}
                module["netnames"][port] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
                cuts[bit] = next_bit
                next_bit += 1
    readers = 0
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin, "input") != "input":
                continue
            for index, bit in enumerate(bits):
                if bit in cuts:
                    bits[index] = cuts[bit]
                    readers += 1
    print(f"{len(cuts)} select nets cut, {readers} readers moved to free inputs")

    # Give each pair one output in both copies
    selects = copy.deepcopy(design)
    enables = copy.deepcopy(design)
    for gate, macro in pairs:
        port = "sram_enable_" + re.sub(r"[^A-Za-z0-9]+", "_", macro).strip("_")
        macro_pins = module["cells"][macro]["connections"]
        gate_pins = module["cells"][gate]["connections"]

        bit = next_bit
        next_bit += 1
        selected = selects["modules"][args.top]
        selected["cells"][port + "_nand"] = {
            "hide_name": 0,
            "type": "$_NAND_",
            "parameters": {},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": macro_pins["csb0"], "B": macro_pins["csb1"], "Y": [bit]},
        }
        selected["netnames"][port] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        add_output(selected, port, bit)

        enabled = enables["modules"][args.top]
        add_output(enabled, port, gate_pins["GATE"][0])
        print(f"output {port}: {gate}.GATE against ~(csb0 & csb1) of {macro}")

    with open(args.selects, "w") as handle:
        json.dump(selects, handle)
    with open(args.enables, "w") as handle:
        json.dump(enables, handle)
    print(f"{len(pairs)} gated macros paired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
