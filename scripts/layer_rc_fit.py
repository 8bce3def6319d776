#!/usr/bin/env python3
"""Layer RC fit from a routed DEF and its extraction"""

import argparse
import csv
import re
import sys

import numpy as np

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = {("li1", "met1"): "mcon", ("met1", "met2"): "via", ("met2", "met3"): "via2",
        ("met3", "met4"): "via3", ("met4", "met5"): "via4"}
TECH_VIAS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
             "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}


def plain(name):
    return name.replace("\\", "")


def via_layers(name, generated):
    if name in generated:
        return generated[name]
    prefix = name[:4]
    if prefix in TECH_VIAS:
        return TECH_VIAS[prefix]
    raise ValueError(f"unknown via {name}")


def read_def(path):
    """Wire length per layer (um), via count per cut layer, and the non-default nets."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Read the layers of the generated vias
    generated = {}
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if vias:
        for block in vias.group(1).split(";"):
            head = re.search(r"-\s+(\S+)", block)
            if not head:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
            if layers:
                pair = (layers.group(1), layers.group(3))
            else:
                found = [m for m in re.findall(r"\+ RECT (\S+)", block) if m in LAYERS]
                pair = (min(found, key=LAYERS.index), max(found, key=LAYERS.index))
            generated[head.group(1)] = pair

    # Walk the routes of every net
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    nets = {}
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = plain(tokens[1])
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS.values(), 0)
        ndr = "NONDEFAULTRULE" in tokens
        layer = None
        last = None
        index = 0
        routing = False
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                routing = True
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if not routing:
                index += 1
                continue
            if token == "+":
                routing = False
                index += 1
                continue
            if token == "RECT":
                index += 7
                continue
            if token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
                continue
            if token in ("TAPER", "VIRTUAL"):
                if token == "VIRTUAL":
                    index += 5
                    last = None
                else:
                    index += 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = close + 1
                continue
            bottom, top = via_layers(token, generated)
            cuts[CUTS[(bottom, top)]] += 1
            layer = top if layer == bottom else bottom
            index += 1
        nets[name] = {"lengths": lengths, "cuts": cuts, "ndr": ndr}
    return nets


def read_spef(path):
    """Total wire capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    c_scale = r_scale = 1.0
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = plain(names.get(fields[1], fields[1]))
                nets[current] = {"cap": float(fields[2]) * c_scale, "res": 0.0}
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "map" and re.match(r"\*\d+\s+\S+\s*$", line):
                key, value = line.split()
                names[key] = value
            elif line.startswith("*"):
                section = None if section == "map" else section
            elif section == "res" and current:
                fields = line.split()
                if len(fields) >= 4:
                    nets[current]["res"] += float(fields[3]) * r_scale
    return nets


def read_stock(path):
    """Layer and via values of a set_layer_rc file, in fF/um and ohm/um (ohm per via)."""
    layers = {}
    cuts = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
        if not match:
            continue
        options = dict(re.findall(r"-(capacitance|resistance)\s+(\S+)", match.group(3)))
        entry = {key: float(value) * 1e3 for key, value in options.items()}
        (layers if match.group(1) == "layer" else cuts)[match.group(2)] = entry
    return layers, cuts


def fit(args):
    routes = read_def(args.def_file)
    extracted = read_spef(args.spef)
    layers = [layer for layer in args.layers.split(",")]
    cut_names = [CUTS[pair] for pair in CUTS if pair[1] in layers]

    # Keep routed signal nets that the extraction knows
    rows = []
    skipped = {"ndr": 0, "unrouted": 0, "missing": 0, "other layers": 0}
    for name, route in routes.items():
        if route["ndr"]:
            skipped["ndr"] += 1
            continue
        if sum(route["lengths"].values()) < args.min_length:
            skipped["unrouted"] += 1
            continue
        if name not in extracted:
            skipped["missing"] += 1
            continue
        if any(route["lengths"][layer] > 0 for layer in LAYERS if layer not in layers):
            skipped["other layers"] += 1
            continue
        rows.append((name, route, extracted[name]))
    print(f"Nets fitted: {len(rows)} of {len(routes)} in {args.def_file}; left out: "
          + ", ".join(f"{count} {why}" for why, count in skipped.items()))

    lengths = np.array([[route["lengths"][layer] for layer in layers] for _, route, _ in rows])
    vias = np.array([[route["cuts"][cut] for cut in cut_names] for _, route, _ in rows], dtype=float)
    cap = np.array([values["cap"] for _, _, values in rows])
    res = np.array([values["res"] for _, _, values in rows])

    # Fit capacitance per um of each layer, with no term for vias or pins, as the estimate has none
    c_fit, *_ = np.linalg.lstsq(lengths, cap, rcond=None)
    c_resid = cap - lengths @ c_fit

    # Fit resistance per um of each layer and per via of each cut layer
    design = np.hstack([lengths, vias])
    r_fit, *_ = np.linalg.lstsq(design, res, rcond=None)
    r_resid = res - design @ r_fit

    stock_layers, stock_cuts = read_stock(args.stock)
    stock_c = np.array([stock_layers[layer]["capacitance"] for layer in layers])
    stock_r = np.array([stock_layers[layer]["resistance"] for layer in layers]
                       + [stock_cuts[cut]["resistance"] for cut in cut_names])
    s_c_resid = cap - lengths @ stock_c
    s_r_resid = res - design @ stock_r

    # Report the fit against the stock values
    total = lengths.sum(axis=0)
    print(f"\nCapacitance, fF/um ({len(rows)} nets, extracted total {cap.sum() / 1e3:.2f} pF)")
    print(f"{'layer':8s}{'length um':>12s}{'stock':>10s}{'fitted':>10s}{'ratio':>8s}")
    for index, layer in enumerate(layers):
        print(f"{layer:8s}{total[index]:12.0f}{stock_c[index]:10.4f}{c_fit[index]:10.4f}"
              f"{c_fit[index] / stock_c[index]:8.2f}")
    for label, resid in (("stock", s_c_resid), ("fitted", c_resid)):
        print(f"  {label:7s} sum {(cap - resid).sum() / 1e3:8.2f} pF, residual rms {np.sqrt(np.mean(resid ** 2)):.3f} fF, "
              f"rms of relative error {np.sqrt(np.mean((resid / cap) ** 2)) * 100:.1f} %")

    print(f"\nResistance, ohm/um and ohm per via ({len(rows)} nets, extracted total {res.sum() / 1e3:.1f} kohm)")
    print(f"{'layer':8s}{'count':>12s}{'stock':>10s}{'fitted':>10s}{'ratio':>8s}")
    counts = list(total) + list(vias.sum(axis=0))
    for index, layer in enumerate(layers + cut_names):
        print(f"{layer:8s}{counts[index]:12.0f}{stock_r[index]:10.4f}{r_fit[index]:10.4f}"
              f"{r_fit[index] / stock_r[index]:8.2f}")
    for label, resid in (("stock", s_r_resid), ("fitted", r_resid)):
        print(f"  {label:7s} sum {(res - resid).sum() / 1e3:8.1f} kohm, residual rms {np.sqrt(np.mean(resid ** 2)):.2f} ohm")

    # Write the fitted values as set_layer_rc commands, in the timer's pF and kohm
    if args.write_tcl:
        with open(args.write_tcl, "w") as out:
            out.write("# Layer parasitics fitted to sign-off extraction at the slow corner\n\n")
            out.write(f"# {len(rows)} routed signal nets of {args.label}, rules {args.rules_label}\n")
            out.write("set_layer_rc -layer li1 -capacitance {:.5E} -resistance {:.4E}\n".format(
                stock_layers["li1"]["capacitance"] / 1e3, stock_layers["li1"]["resistance"] / 1e3))
            for index, layer in enumerate(layers):
                out.write(f"set_layer_rc -layer {layer} -capacitance {c_fit[index] / 1e3:.5E} "
                          f"-resistance {r_fit[index] / 1e3:.4E}\n")
            out.write("set_layer_rc -layer met5 -capacitance {:.5E} -resistance {:.4E}\n\n".format(
                stock_layers["met5"]["capacitance"] / 1e3, stock_layers["met5"]["resistance"] / 1e3))
            for index, cut in enumerate(cut_names):
                out.write(f"set_layer_rc -via {cut} -resistance {r_fit[len(layers) + index] / 1e3:.4E}\n")
            out.write("set_layer_rc -via via4 -resistance {:.4E}\n\n".format(stock_cuts["via4"]["resistance"] / 1e3))
            out.write("set_wire_rc -signal -layer met1\nset_wire_rc -clock -layer met3\n")
        print(f"\nWrote {args.write_tcl}")


def read_table(path):
    with open(path) as table:
        return {row["net"]: row for row in csv.DictReader(table, delimiter="\t")}


def read_grt(path):
    rows = {}
    columns = None
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "tool":
            columns = fields
        elif fields and fields[0] == "grt:":
            rows[plain(fields[1])] = {"length": float(fields[2]), "vias": int(fields[4]),
                                      "lengths": {layer: float(fields[columns.index(f"{layer}_wl")])
                                                  for layer in LAYERS if f"{layer}_wl" in columns}}
    return rows


def nets(args):
    routes = read_def(args.def_file)
    extracted = read_table(args.extracted)
    grt = read_grt(args.grt_lengths)
    estimates = [(label, read_table(path)) for label, path in
                 (item.split("=", 1) for item in args.estimate)]

    # One row per net over the limit, worst extracted slew first
    names = sorted(extracted, key=lambda name: -float(extracted[name]["slew_ns"] or 0))
    header = ["net", "hpwl_um", "grt_um", "routed_um", "routed/grt", "grt_vias", "routed_vias", "pin_ff",
              "extracted_ff", "extracted_ns"]
    for label, _ in estimates:
        header += [f"{label}_ff", f"{label}_ns"]
    print("\t".join(header))
    for name in names:
        route = routes[name]
        routed = sum(route["lengths"].values())
        global_route = grt.get(name, {"length": float("nan"), "vias": 0})
        row = [name, extracted[name]["hpwl_um"], f"{global_route['length']:.0f}", f"{routed:.0f}",
               f"{routed / global_route['length']:.2f}", str(global_route["vias"]), str(sum(route["cuts"].values())),
               extracted[name]["pin_ff"], f"{float(extracted[name]['wire_ff']):.1f}",
               f"{float(extracted[name]['slew_ns']):.3f}"]
        for _, table in estimates:
            if table.get(name, {}).get("wire_ff"):
                row += [f"{float(table[name]['wire_ff']):.1f}", f"{float(table[name]['slew_ns']):.3f}"]
            else:
                row += ["missing", "missing"]
        print("\t".join(row))

    # Compare the global route with the detailed route over every net of both
    common = [name for name in routes if name in grt]
    print(f"\n{len(common)} nets in both routes, length in um")
    print(f"{'layer':8s}{'global':>12s}{'detailed':>12s}{'ratio':>8s}")
    for layer in ("met1", "met2", "met3", "met4"):
        planned = sum(grt[name]["lengths"].get(layer, 0.0) for name in common)
        routed = sum(routes[name]["lengths"][layer] for name in common)
        print(f"{layer:8s}{planned:12.0f}{routed:12.0f}{routed / planned:8.2f}")
    planned = sum(grt[name]["length"] for name in common)
    routed = sum(sum(routes[name]["lengths"].values()) for name in common)
    print(f"{'all':8s}{planned:12.0f}{routed:12.0f}{routed / planned:8.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("fit", help="fit layer values to an extraction")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--stock", required=True, help="set_layer_rc file to compare with")
    command.add_argument("--layers", default="met1,met2,met3,met4")
    command.add_argument("--min-length", type=float, default=1.0, help="shortest routed net fitted, um")
    command.add_argument("--write-tcl")
    command.add_argument("--label", default="the layout")
    command.add_argument("--rules-label", default="max")
    command.set_defaults(run=fit)

    command = commands.add_parser("nets", help="tabulate nets over the slew limit")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--extracted", required=True, help="net table of the extracted layout")
    command.add_argument("--grt-lengths", required=True, help="global route lengths by net")
    command.add_argument("--estimate", action="append", default=[], help="LABEL=net table of an estimate")
    command.set_defaults(run=nets)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    sys.exit(main())
