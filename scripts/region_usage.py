#!/usr/bin/env python3
# Routing and cell usage by floorplan region

import argparse
import os
import re
import sys

LAYERS = ["met1", "met2", "met3", "met4"]
NOT_COUNTED = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_lefs(paths):
    pitches = {}
    sizes = {}
    blocks = set()
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            if name in LAYERS and pitch:
                pitches[name] = float(pitch.group(1))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(name)
    missing = [layer for layer in LAYERS if layer not in pitches]
    if missing:
        fail(f"no pitch for {', '.join(missing)} in the LEFs")
    return pitches, sizes, blocks


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        fail(f"no complete {name} section in the DEF")
    return int(match.group(1)), match.group(2)


def read_components(text, sizes, units):
    count, body = section(text, "COMPONENTS")
    components = []
    for statement in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        components.append((name, master, (x, y, x + width, y + height)))
    unplaced = count - len(components)
    print(f"Components: {len(components)} placed of {count}")
    return components, unplaced


def core_of(text, units):
    boxes = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        boxes.append((int(x), int(y), int(x) + int(count) * int(step)))
    if not boxes:
        fail("no rows in the DEF")
    row_height = min(y for _, y, _ in boxes if y > min(b[1] for b in boxes)) - min(b[1] for b in boxes)
    return (min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
            max(b[2] for b in boxes) / units, (max(b[1] for b in boxes) + row_height) / units)


def regions_of(core, macros):
    llx, lly, urx, ury = core
    middle = (lly + ury) / 2
    north = sorted((box for _, _, box in macros if box[1] > middle), key=lambda box: box[0])
    south = sorted((box for _, _, box in macros if box[1] <= middle), key=lambda box: box[0])
    if not north or not south:
        fail(f"macros in {len(north)} north and {len(south)} south; two rows expected")
    channel_bottom = max(box[3] for box in south)
    channel_top = min(box[1] for box in north)
    regions = [
        ("north strip", (llx, max(box[3] for box in north), urx, ury)),
        ("channel", (llx, channel_bottom, urx, channel_top)),
        ("south strip", (llx, lly, south[-1][2], min(box[1] for box in south))),
        ("south-east corner", (south[-1][2], lly, urx, channel_bottom)),
    ]
    for row_name, row in (("north", north), ("south", south)):
        for index, (west, east) in enumerate(zip(row, row[1:])):
            box = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
            regions.append((f"{row_name} gap {index + 1}", box))
    for name, box in regions:
        if box[2] - box[0] <= 0 or box[3] - box[1] <= 0:
            fail(f"region {name} is empty: {box}")
    return regions


def clip_length(start, end, box):
    (x0, y0), (x1, y1) = start, end
    llx, lly, urx, ury = box
    if y0 == y1:
        if not lly <= y0 < ury:
            return 0.0
        return max(0.0, min(max(x0, x1), urx) - max(min(x0, x1), llx))
    if not llx <= x0 < urx:
        return 0.0
    return max(0.0, min(max(y0, y1), ury) - max(min(y0, y1), lly))


def wire_lengths(text, regions, units):
    count, body = section(text, "NETS")
    statements = [statement for statement in re.split(r";\s*$", body, flags=re.M) if statement.strip().startswith("-")]
    if len(statements) != count:
        fail(f"NETS section holds {len(statements)} nets, the header says {count}")
    lengths = {name: dict.fromkeys(LAYERS, 0.0) for name, _ in regions}
    total = dict.fromkeys(LAYERS, 0.0)
    segments = 0
    token_pattern = re.compile(r"\(|\)|[^\s()]+")
    for statement in statements:
        tokens = token_pattern.findall(statement)
        layer = None
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token in ("RECT", "VIRTUAL"):
                closing = tokens.index(")", index)
                if token == "VIRTUAL":
                    last = None
                index = closing + 1
                continue
            if token == "(" and layer is not None:
                closing = tokens.index(")", index)
                values = tokens[index + 1:closing]
                if len(values) not in (2, 3):
                    fail(f"point {' '.join(values)} not understood in {statement.split()[1]}")
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                if last is not None and layer in LAYERS:
                    if last[0] != x and last[1] != y:
                        fail(f"diagonal wire in {statement.split()[1]}")
                    total[layer] += abs(x - last[0]) + abs(y - last[1])
                    segments += 1
                    for name, box in regions:
                        lengths[name][layer] += clip_length(last, (x, y), box)
                last = (x, y)
                index = closing + 1
                continue
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = None
            elif layer is not None and re.match(r"[A-Za-z]", token) and token not in ("TAPER", "MASK", "TAPERRULE", "STYLE"):
                last = None
            index += 1
    print(f"Nets: {count}, {segments} wire segments, "
          + ", ".join(f"{layer} {total[layer] / 1000:.1f} mm" for layer in LAYERS))
    if segments == 0:
        fail("no routed wires in the DEF")
    return lengths


def overlap_area(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        covered, reach = 0.0, float("-inf")
        for y0, y1 in spans:
            if y1 > reach:
                covered += y1 - max(y0, reach)
                reach = y1
        area += covered * (x1 - x0)
    return area


def main():
    parser = argparse.ArgumentParser(description="Routing and cell usage by floorplan region")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    print(f"Reading {args.def_file}")
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail("no UNITS in the DEF")
    units = int(units.group(1))
    pitches, sizes, blocks = read_lefs(args.lef)
    print("Track pitches: " + ", ".join(f"{layer} {pitches[layer]} um" for layer in LAYERS))

    # Find the macros by their masters and cut the core into regions around them
    components, unplaced = read_components(text, sizes, units)
    macros = [component for component in components if component[1] in blocks]
    if len(macros) != 9:
        fail(f"{len(macros)} macros placed, 9 expected")
    core = core_of(text, units)
    print("Core: {:.2f} {:.2f} {:.2f} {:.2f} um".format(*core))
    regions = regions_of(core, macros)
    halo = float(os.environ["MACRO_HALO"])
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, _, box in macros]

    # Sum the wires and the cells in each region
    lengths = wire_lengths(text, regions, units)
    cell_area = {name: 0.0 for name, _ in regions}
    spare_area = {name: 0.0 for name, _ in regions}
    spares = 0
    spare_total = 0.0
    for name, master, box in components:
        if master in blocks or NOT_COUNTED.search(master):
            continue
        spare = name.startswith("spare_")
        spares += spare
        spare_total += spare * (box[2] - box[0]) * (box[3] - box[1])
        for region, region_box in regions:
            (spare_area if spare else cell_area)[region] += overlap_area(box, region_box)
    print(f"Spare cells: {spares}, {spare_total:.0f} um2, {sum(spare_area.values()):.0f} um2 of it inside the regions below,"
          " counted apart from the design's cells")

    print()
    print("Usage of each region: routed length over track length (area / pitch), the design's cell area over the")
    print(f"region's area and over its placeable part (outside the {halo} um macro halos), and the spare cells'")
    print("area beside it, in um2 and over the placeable part")
    header = (f"{'Region':<18} {'Box (um)':<34} {'Size (um)':<17}" + "".join(f" {layer:>6}" for layer in LAYERS)
              + f" {'cells':>6} {'placeable':>9} {'spare um2':>9} {'spares':>6}")
    print(header)
    print("-" * len(header))
    for name, box in regions:
        width, height = box[2] - box[0], box[3] - box[1]
        area = width * height
        usage = "".join(f" {100 * lengths[name][layer] / (area / pitches[layer]):5.1f}%" for layer in LAYERS)
        clipped = [(max(a[0], box[0]), max(a[1], box[1]), min(a[2], box[2]), min(a[3], box[3])) for a in halos]
        placeable = area - union_area([a for a in clipped if a[2] > a[0] and a[3] > a[1]])
        corners = "{:.2f} {:.2f} {:.2f} {:.2f}".format(*box)
        print(f"{name:<18} {corners:<34} {width:7.2f} x {height:7.2f}{usage} {100 * cell_area[name] / area:5.1f}%"
              f" {100 * cell_area[name] / placeable:8.1f}% {spare_area[name]:9.0f} {100 * spare_area[name] / placeable:5.2f}%")
    if unplaced:
        fail(f"{unplaced} components without a placement")


if __name__ == "__main__":
    main()
