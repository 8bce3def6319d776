# Miter of the RTL and a mutated copy
#
# Run as: yosys -q -y miter.py, with the settings below in the environment.
#   MITER_GOLDEN, MITER_MUTANT  folders of Verilog sources
#   MITER_DEFINES               defines, separated by spaces
#   MITER_RAMS                  macro instances read as memories, not cut
#   MITER_READS                 macro instances whose reads are cut, and whose write pins are compared
#   MITER_CHECK                 the mutated registers
#   MITER_SPARE                 REGISTER:GUARD pairs, registers (and the product factors that they
#                               feed) that may differ while GUARD is low, GUARD being wires joined
#                               by & and | with ! for a low one
#   MITER_START                 fresh, hold or reach (see rules.svh)
#   MITER_SETTLE                core edges of a fresh reset before the state agrees
#   MITER_OUT                   the RTLIL file written
import os
import re
from pyosys import libyosys as ys

here = os.path.dirname(os.path.abspath(__file__))
golden = os.environ["MITER_GOLDEN"]
mutant = os.environ["MITER_MUTANT"]
defines = " ".join("-D" + name for name in os.environ.get("MITER_DEFINES", "").split())
modelled = os.environ.get("MITER_RAMS", "").split()
read_cut = os.environ.get("MITER_READS", "").split()
checked = os.environ.get("MITER_CHECK", "").split()
spares = dict(entry.split(":") for entry in os.environ.get("MITER_SPARE", "").split())
out = os.environ["MITER_OUT"]
start_mode = os.environ.get("MITER_START", "fresh")

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def sources(folder):
    return " ".join(sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v")))


# Read each copy, flatten it and cut the remaining macros
ports = {}
for side, folder in (("golden", golden), ("mutant", mutant)):
    run("design -reset")
    run(f"read_verilog -lib {here}/boxes.v")
    run(f"read_verilog {here}/models.v")
    run(f"read_verilog {defines} {sources(folder)}")
    run("hierarchy -top limpet_sfb; proc; flatten")
    top = design.top_module()
    for cell in list(top.cells_.values()):
        name = cell.name.str().lstrip("\\")
        if name in modelled:
            cell.type = ys.IdString("\\" + cell.type.str().lstrip("\\") + "_model")
        elif name in read_cut:
            cell.type = ys.IdString("\\" + cell.type.str().lstrip("\\") + "_reads")
    if modelled or read_cut:
        run(f"read_verilog -overwrite {here}/models.v")
    run("hierarchy -top limpet_sfb; proc; flatten; memory -nomap; memory_map; opt_clean")
    run("expose -evert t:sky130_sram_*; opt_clean")
    run(f"rename limpet_sfb {side}")
    top = design.top_module()
    ports[side] = {w.name.str().lstrip("\\"): (w.width, w.port_input)
                   for w in top.wires_.values() if w.port_input or w.port_output}
    run(f"design -stash {side}")

if ports["golden"] != ports["mutant"]:
    raise SystemExit("the two copies have different ports")

# Write the miter around the two copies
inputs = {name: width for name, (width, is_input) in ports["golden"].items() if is_input}
outputs = {name: width for name, (width, is_input) in ports["golden"].items() if not is_input}
# Hold the core reset pin low from the second step of a fresh start on. The
# reset rules keep it low for the whole depth of that proof.
tied = {"core_rst_n": "$initstate ? core_rst_first : 1'b0"} if start_mode == "fresh" else {}
lines = ["module miter ("]
lines += [f"    input [{width - 1}:0] \\{name} ," for name, width in sorted(inputs.items())
          if name != "scan_en" and name not in tied]
lines += ["    input core_rst_first ," if tied else ""]
lines += ["    output agree", ");", ""]
lines += [f"    wire \\{name} = {value};" for name, value in sorted(tied.items())]
for side in ("golden", "mutant"):
    for name, width in sorted(outputs.items()):
        lines.append(f"    wire [{width - 1}:0] \\{side}.{name} ;")
for side in ("golden", "mutant"):
    connections = [f"        .\\{name} (\\{name} )" for name in sorted(inputs) if name != "scan_en"]
    connections.append("        .scan_en (1'b0)")
    connections += [f"        .\\{name} (\\{side}.{name} )" for name in sorted(outputs)]
    lines += [f"    {side} u_{side} (", ",\n".join(connections), "    );", ""]
compare = " && ".join(f"\\golden.{name} == \\mutant.{name} " for name in sorted(outputs))
lines += [f"    assign agree = {compare};", ""]
lines += [f"    `include \"{here}/rules.svh\"", "", "endmodule"]
miter_file = os.path.join(os.path.dirname(out), "miter.sv")
with open(miter_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")

run("design -reset")
run("design -copy-from golden -as golden golden")
run("design -copy-from mutant -as mutant mutant")
settle = os.environ.get("MITER_SETTLE", "8")
run(f"read_verilog -sv -formal -DSTART_{start_mode.upper()} -DSETTLE_EDGES={settle} {miter_file}")
run("hierarchy -top miter; proc; flatten; opt_clean")

def new_input(name, width):
    port = design.top_module().addWire(ys.IdString(f"\\{name}"), width)
    port.port_input = True
    return ys.SigSpec(port)


# Cut each product out of both copies. Both copies take one free value
# while their factors agree, and the mutated copy takes a second free value
# otherwise. The factors must agree, which is asserted, except that a factor
# named in MITER_SPARE may differ while its guard is low in the RTL copy.
top = design.top_module()
products = {}
for cell in list(top.cells_.values()):
    if cell.type.str() != "$mul":
        continue
    factors = (ys.log_signal(cell.getPort(ys.IdString("\\A"))), ys.log_signal(cell.getPort(ys.IdString("\\B"))))
    side = "golden" if all("u_golden." in factor for factor in factors) else "mutant"
    key = tuple(factor.replace(f"u_{side}.", "") for factor in factors)
    if any("$" in factor for factor in key):
        raise SystemExit(f"a product without named factors: {factors}")
    products.setdefault(key, {})[side] = cell

# A guard is a wire of the RTL copy, or several joined by & and | (& first)
# with ! for a low one
def guard_signal(guard, label):
    value = ys.SigSpec(ys.State.S0, 1)
    for alternative, product in enumerate(guard.split("|")):
        factor = ys.SigSpec(ys.State.S1, 1)
        for index, term in enumerate(product.split("&")):
            found = top.wire(ys.IdString("\\u_golden." + term.lstrip("!")))
            if found is None:
                raise SystemExit(f"no wire u_golden.{term.lstrip('!')} in the miter")
            signal = ys.SigSpec(found)
            if term.startswith("!"):
                signal = top.Not(ys.IdString(f"{label}_not_{alternative}_{index}"), signal)
            factor = top.And(ys.IdString(f"{label}_and_{alternative}_{index}"), factor, signal)
        value = top.Or(ys.IdString(f"{label}_or_{alternative}"), value, factor)
    return value


def factor_guard(factor):
    for name, guard in spares.items():
        if factor == name or factor.startswith(name + " ") or factor.startswith(name + "["):
            return guard
    return None


spare_factors = set()
factors_agree = []
for index, (key, sides) in enumerate(sorted(products.items())):
    if len(sides) != 2:
        raise SystemExit(f"a product in one copy only: {key}")
    golden_cell, mutant_cell = sides["golden"], sides["mutant"]
    width = golden_cell.getPort(ys.IdString("\\Y")).size()
    value = new_input(f"product.{index}", width)
    same = []
    for port, factor in zip(("A", "B"), key):
        term = top.Eq(ys.IdString(f"$product_{index}_{port}"),
                      golden_cell.getPort(ys.IdString(f"\\{port}")),
                      mutant_cell.getPort(ys.IdString(f"\\{port}")))
        same.append(term)
        guard = factor_guard(factor.lstrip("\\"))
        if guard is not None:
            spare_factors.add(factor.lstrip("\\"))
            low = top.Not(ys.IdString(f"$product_{index}_{port}_guard"),
                          guard_signal(guard, f"$product_{index}_{port}_guard"))
            term = top.Or(ys.IdString(f"$product_{index}_{port}_spare"), term, low)
        factors_agree.append(term)
    both_same = top.And(ys.IdString(f"$product_{index}_same"), same[0], same[1])
    other = new_input(f"product.mutant.{index}", width)
    top.connect(golden_cell.getPort(ys.IdString("\\Y")), value)
    top.connect(mutant_cell.getPort(ys.IdString("\\Y")),
                top.Mux(ys.IdString(f"$product_{index}_value"), other, value, both_same))
    for cell in (golden_cell, mutant_cell):
        top.remove(cell)
if factors_agree:
    agreed = factors_agree[0]
    for index, term in enumerate(factors_agree[1:]):
        agreed = top.And(ys.IdString(f"$products_agree_{index}"), agreed, term)
    top.addAssert(ys.IdString("$products_agree"), agreed, ys.SigSpec(ys.State.S1, 1))
top.fixup_ports()
print(f"miter: {len(products)} products cut, {len(spare_factors)} spare factors")

# Cut each read of a macro named in MITER_READS. Both copies read one free
# word while their addresses agree, and the mutated copy reads a second free
# word otherwise. The write pins are compared at every step, so the two
# memories hold the same words, and a read of one address at one step gives
# one word.
reads = {}
for cell in list(top.cells_.values()):
    if cell.type.str() != "\\sfb_read_box":
        continue
    match = re.match(r"\\u_(golden|mutant)\.(.*)", cell.name.str())
    reads.setdefault(match.group(2), {})[match.group(1)] = cell
for index, (name, sides) in enumerate(sorted(reads.items())):
    if len(sides) != 2:
        raise SystemExit(f"a read in one copy only: {name}")
    golden_cell, mutant_cell = sides["golden"], sides["mutant"]
    width = golden_cell.getPort(ys.IdString("\\word")).size()
    value = new_input(f"read.{index}", width)
    other = new_input(f"read.mutant.{index}", width)
    same = top.Eq(ys.IdString(f"$read_{index}_same"), golden_cell.getPort(ys.IdString("\\address")),
                  mutant_cell.getPort(ys.IdString("\\address")))
    top.connect(golden_cell.getPort(ys.IdString("\\word")), value)
    top.connect(mutant_cell.getPort(ys.IdString("\\word")),
                top.Mux(ys.IdString(f"$read_{index}_value"), other, value, same))
    for cell in (golden_cell, mutant_cell):
        top.remove(cell)
top.fixup_ports()
if read_cut:
    print(f"miter: {len(reads)} macro reads cut")

# Step every clock, latch and asynchronous clear on one global clock. Each
# new flip-flop is named after the register that it replaces, so that the
# two copies can be paired by name.
top = design.top_module()


def signal_name(signal):
    if signal.has_const():
        raise SystemExit("a register drives a constant")
    return re.sub(r"[\\ ]", "", ys.log_signal(signal))


def new_flop(name, data):
    output = top.addWire(ys.IdString(f"\\{name}"), data.size())
    top.addFf(ys.IdString(f"\\{name}#ff"), data, ys.SigSpec(output))
    return ys.SigSpec(output)


def parameter(cell, name):
    return cell.getParam(ys.IdString(f"\\{name}")).as_int()


clock_past = {}


def rising(clock, polarity):
    key = (signal_name(clock), polarity)
    if key not in clock_past:
        past = new_flop(f"{key[0]}#past", clock)
        now = clock if polarity else top.Not(ys.IdString(f"$clock_now_{len(clock_past)}"), clock)
        before = top.Not(ys.IdString(f"$clock_before_{len(clock_past)}"), past) if polarity else past
        clock_past[key] = top.And(ys.IdString(f"$clock_edge_{len(clock_past)}"), now, before)
    return clock_past[key]


registers = [cell for cell in top.cells_.values() if cell.type.str() in ("$dff", "$adff", "$dlatch")]
for index, cell in enumerate(registers):
    kind = cell.type.str()
    data = cell.getPort(ys.IdString("\\D"))
    output = cell.getPort(ys.IdString("\\Q"))
    name = signal_name(output)
    state = top.addWire(ys.IdString(f"\\{name}#state"), output.size())
    if kind == "$dlatch":
        enable = cell.getPort(ys.IdString("\\EN"))
        if not parameter(cell, "EN_POLARITY"):
            enable = top.Not(ys.IdString(f"$latch_enable_{index}"), enable)
        # A latch follows its input one step late, which breaks the loop through a
        # clock gate and holds the enable that was seen during the low phase
        sampled_enable = new_flop(f"{name}#enable", enable)
        sampled = new_flop(f"{name}#data", data)
        value = top.Mux(ys.IdString(f"$latch_{index}"), ys.SigSpec(state), sampled, sampled_enable)
    else:
        edge = rising(cell.getPort(ys.IdString("\\CLK")), parameter(cell, "CLK_POLARITY"))
        sampled = new_flop(f"{name}#data", data)
        value = top.Mux(ys.IdString(f"$edge_{index}"), ys.SigSpec(state), sampled, edge)
        if kind == "$adff":
            clear = cell.getPort(ys.IdString("\\ARST"))
            if not parameter(cell, "ARST_POLARITY"):
                clear = top.Not(ys.IdString(f"$clear_{index}"), clear)
            reset_value = ys.SigSpec(cell.getParam(ys.IdString("\\ARST_VALUE")))
            value = top.Mux(ys.IdString(f"$cleared_{index}"), value, reset_value, clear)
    top.addFf(ys.IdString(f"\\{name}#state_ff"), value, ys.SigSpec(state))
    top.remove(cell)
    top.connect(output, value)

run("opt_clean")

# Pair the flip-flops of the two copies by name
top = design.top_module()
flops = {}
for cell in top.cells_.values():
    if cell.type.str() != "$ff":
        continue
    name = cell.name.str().lstrip("\\")
    match = re.match(r"u_(golden|mutant)\.(.*)", name)
    if match:
        flops.setdefault(match.group(2), {})[match.group(1)] = cell

initstate = top.Initstate(ys.IdString("$pair_initstate"))


def wire(name):
    found = top.wire(ys.IdString("\\" + name))
    if found is None:
        raise SystemExit(f"no wire {name} in the miter")
    return ys.SigSpec(found)


# Pair the register values of the two copies. Each value is the input of
# its state flip-flop, so it is the register as the logic reads it.
values = {}
for name, sides in sorted(flops.items()):
    if len(sides) == 2 and name.endswith("#state_ff"):
        values[name[:-len("#state_ff")]] = [sides[side].getPort(ys.IdString("\\D")) for side in ("golden", "mutant")]
unpaired = sorted(name for name, sides in flops.items() if len(sides) != 2)
print(f"miter: {len(values)} paired registers, {len(unpaired)} unpaired flip-flops")
for name in unpaired:
    print(f"miter: unpaired: {name}")


def covers(names, register):
    return any(register == name or register.startswith(name + "[") for name in names)


def guard_of(register):
    for name, guard in spares.items():
        if register == name or register.startswith(name + "["):
            return guard
    return None


for name in list(checked) + [name for name in spares if name not in spare_factors]:
    if not any(covers([name], register) for register in values):
        raise SystemExit(f"no register {name} in the miter")

# Start both copies in one state: each pair of flip-flops reads one input at
# the first step. Their logic then stays one and the same, so the solver sees
# only the cone of the mutation twice. A spare register starts free in the
# mutated copy.
for index, (name, sides) in enumerate(sorted(flops.items())):
    if len(sides) != 2:
        continue
    spare = guard_of(re.sub(r"#.*", "", name)) is not None
    width = sides["golden"].getPort(ys.IdString("\\Q")).size()
    start = new_input(f"start.{name}", width)
    for side, cell in sorted(sides.items()):
        if spare and side == "mutant":
            start = new_input(f"start.mutant.{name}", width)
        output = cell.getPort(ys.IdString("\\Q"))
        held = top.addWire(ys.IdString(f"$held_{side}_{index}"), width)
        cell.setPort(ys.IdString("\\Q"), ys.SigSpec(held))
        top.connect(output, top.Mux(ys.IdString(f"$start_{side}_{index}"), ys.SigSpec(held), start, initstate))


# The copies agree when every register value agrees, except that a spare
# register may differ while its guard is low in the RTL copy
def agreement(label, skipped):
    terms = []
    for index, (register, (golden_value, mutant_value)) in enumerate(sorted(values.items())):
        if covers(skipped, register):
            continue
        term = top.Eq(ys.IdString(f"${label}_eq_{index}"), golden_value, mutant_value)
        guard = guard_of(register)
        if guard is not None:
            term = top.Or(ys.IdString(f"${label}_spare_{index}"), term,
                          top.Not(ys.IdString(f"${label}_guard_{index}"),
                                  guard_signal(guard, f"${label}_guard_{index}")))
        terms.append(term)
    agreed = ys.SigSpec(ys.State.S1, 1)
    for index, term in enumerate(terms):
        agreed = top.And(ys.IdString(f"${label}_and_{index}"), agreed, term)
    return agreed


state_same = agreement("agreed", [])
top.connect(wire("state_same"), state_same)

# Start from agreeing copies. A fresh start with the reset pin already low
# takes the mutated register as the RTL copy holds it, before the clear.
start_same = state_same
if start_mode == "fresh" and checked:
    start_same = top.Or(ys.IdString("$start_same"), state_same,
                        top.And(ys.IdString("$start_same_reset"), agreement("start", checked),
                                top.Not(ys.IdString("$start_pin_low"), wire("core_rst_n"))))
later = top.Not(ys.IdString("$pair_later"), initstate)
top.addAssume(ys.IdString("$pair_assume"), top.Or(ys.IdString("$pair_start"), later, start_same),
              ys.SigSpec(ys.State.S1, 1))

# Drive the probes that the rules read
top.connect(wire("core_sync_ordered"),
            top.Or(ys.IdString("$pair_ordered"), wire("u_golden.u_core_reset.first_stage"),
                   top.Not(ys.IdString("$pair_second_low"), wire("u_golden.u_core_reset.second_stage"))))
top.fixup_ports()

run("opt_clean")
run(f"write_rtlil {out}")
