#!/usr/bin/env python3
"""Pin sides, order and layers of a layout against a reference layout"""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit(f"FAIL: no DIEAREA in {path}")
    x0, y0, x1, y1 = map(int, die.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: no PINS section in {path}")
    pins = {}
    for entry in re.split(r"\n\s*- ", section.group(1)):
        name = re.match(r"\s*(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            sys.exit(f"FAIL: pin {name.group(1)} of {path} has no placed shape")
        x, y = int(place.group(1)), int(place.group(2))
        lx0, ly0, lx1, ly1 = (int(value) for value in layer.groups()[1:])
        box = (x + min(lx0, lx1), y + min(ly0, ly1), x + max(lx0, lx1), y + max(ly0, ly1))
        if box[0] <= x0:
            side = "west"
        elif box[2] >= x1:
            side = "east"
        elif box[3] >= y1:
            side = "north"
        elif box[1] <= y0:
            side = "south"
        else:
            side = "inside"
        pins[name.group(1)] = (side, x, y, layer.group(1))
    return pins


def edges(pins):
    """Pins of each edge in order: west and east from north to south, north and south from west to east"""
    order = {}
    for side in ("west", "east", "north", "south", "inside"):
        names = [name for name, pin in pins.items() if pin[0] == side]
        if side in ("west", "east"):
            names.sort(key=lambda name: -pins[name][2])
        else:
            names.sort(key=lambda name: pins[name][1])
        order[side] = names
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("layout")
    args = parser.parse_args()

    print(f"Comparing the pins of {args.layout} with {args.reference}")
    reference = read_pins(args.reference)
    layout = read_pins(args.layout)
    failures = []

    # Same ports on each side, on the same layer
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            failures.append(f"port {name} of the reference is missing")
        elif name not in reference:
            failures.append(f"port {name} is not in the reference")
        else:
            if layout[name][0] != reference[name][0]:
                failures.append(f"port {name} lies on the {layout[name][0]} edge, the reference on the {reference[name][0]} edge")
            if layout[name][3] != reference[name][3]:
                failures.append(f"port {name} is on {layout[name][3]}, the reference on {reference[name][3]}")

    # Same order along each edge
    reference_edges = edges(reference)
    layout_edges = edges(layout)
    for side in ("west", "east", "north", "south", "inside"):
        want = reference_edges[side]
        have = layout_edges[side]
        if want == have:
            if want:
                print(f"  {side} edge: {len(have)} pins in the reference's order, {have[0]} to {have[-1]}")
            continue
        for index, (expected, found) in enumerate(zip(want, have)):
            if expected != found:
                failures.append(f"the {side} edge differs at pin {index + 1}: {found}, the reference {expected}")
                break
        else:
            failures.append(f"the {side} edge holds {len(have)} pins, the reference {len(want)}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"Pin comparison FAILED: {len(failures)} faults")
        return 1
    print(f"Pin comparison passed: {len(layout)} signal pins on the same sides, in the same order and on the same layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
