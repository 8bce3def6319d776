#!/usr/bin/env python3
"""Compare an ECO revision's abstract with its release abstract.

The size, the class and every pin (direction, use, layers and shapes) must be equal, so that
the top needs no new floorplan. The obstructions may differ, since they follow the routing:
their shapes are counted by layer and the difference is reported.

    abstract_compare.py RELEASE.lef ECO.lef
"""

import collections
import re
import sys


def read(path):
    """Return (header, pins, obstructions) of the one macro in a LEF."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, flags=re.M | re.S)
    if not macro:
        sys.exit(f"FAIL: no macro in {path}")
    body = macro.group(2)
    header = {key: value.strip() for key, value in re.findall(r"^  (FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY)\b(.*?);", body, flags=re.M)}
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, flags=re.M | re.S):
        fields = " ".join(f"{key} {value}" for key, value in re.findall(r"^    (DIRECTION|USE) (\S+) ;", pin, flags=re.M))
        shapes = []
        layer = None
        for line in pin.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        pins[name] = (fields, sorted(shapes))
    obstructions = collections.Counter()
    block = re.search(r"^  OBS\n(.*?)^  END\s*$", body, flags=re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                obstructions[layer] += 1
    if not pins:
        sys.exit(f"FAIL: no pins in {path}")
    return header, pins, obstructions


def main():
    release_path, eco_path = sys.argv[1:3]
    print(f"Abstract of {eco_path} against {release_path}")
    release = read(release_path)
    eco = read(eco_path)
    failures = []
    for key in sorted(set(release[0]) | set(eco[0])):
        if release[0].get(key) != eco[0].get(key):
            failures.append(f"{key} is {eco[0].get(key)!r}, release {release[0].get(key)!r}")
    for name in sorted(set(release[1]) | set(eco[1])):
        if name not in eco[1]:
            failures.append(f"pin {name} is missing")
        elif name not in release[1]:
            failures.append(f"pin {name} is new")
        elif release[1][name][0] != eco[1][name][0]:
            failures.append(f"pin {name} is {eco[1][name][0]}, release {release[1][name][0]}")
        elif release[1][name][1] != eco[1][name][1]:
            moved = set(release[1][name][1]) ^ set(eco[1][name][1])
            failures.append(f"pin {name} differs in {len(moved)} shapes, first {sorted(moved)[0]}")
    print(f"size {eco[0].get('SIZE')}, {len(eco[1])} pins, "
          f"{sum(len(shapes) for _, shapes in eco[1].values())} pin shapes")
    for layer in sorted(set(release[2]) | set(eco[2])):
        print(f"obstructions on {layer}: {eco[2][layer]} shapes, release {release[2][layer]}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: size, class and every pin equal the release abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
