#!/usr/bin/env python3
"""Netlist edit of the young chain's metal-only ECO"""

import argparse
import random
import re
import sys

from functional_eco import OUTPUT_PINS, Netlist, database_name
from liberty_functions import Evaluator, library_functions

MACROS = {"fakeram7_128x64", "fakeram7_64x256"}
ENGINE = "u_ekf_engine."
PREFIX = "eco_young_"

# Nets of the base's synthesized netlist that the edit reads or re-drives, by their function in the
# sequencer. The base is fixed by its commit, so its net names are fixed too; each is checked below
# before the edit is made.
ROLES = {
    "ws0_n":      (ENGINE + "_02704_", "was_state[0], inverted (flop output)"),
    "ws1_n":      (ENGINE + "_02705_", "was_state[1], inverted (flop output)"),
    "outside_n":  (ENGINE + "_03823_", "outside, inverted (flop output)"),
    "restart_n":  (ENGINE + "_03799_", "restart, inverted (flop output)"),
    "low_n":      (ENGINE + "_03800_", "low, inverted (flop output)"),
    "restart":    (ENGINE + "_04636_", "restart"),
    "acquire_n":  (ENGINE + "_03801_", "the visit's acquisition bit, inverted (flop output)"),
    "not_clear":  (ENGINE + "_16027_", "neither rst nor abort"),
    "not_keep":   (ENGINE + "_18853_", "the visit's record is dropped"),
    "not_reject": (ENGINE + "_12029_", "the gate passes the visit"),
    "state0":     (ENGINE + "_18862_", "write_state[0] into the chain-state flops"),
    "state1":     (ENGINE + "_18863_", "write_state[1] into the chain-state flops"),
}

# Flops whose inverted output each flop role is
ROLE_FLOPS = {
    "ws0_n": "sequencer.was_state[0]",
    "ws1_n": "sequencer.was_state[1]",
    "outside_n": "issue_stage.outside",
    "restart_n": "issue_stage.restart",
    "low_n": "issue_stage.low",
    "acquire_n": "configuration.control_acquire",
}

# The edit, in spare cell types only. A young chain is code 3. A kept restart with acquisition off and
# a young chain's kept measured visit that is outside the prompt test both write code 3, so they OR
# into both state bits. A young chain's measured visit within the test writes code 0, so it clears bit 0,
# which the base sets for a kept measured visit. A young chain is never rejected. The drop of the record,
# the clear and the base state bits arrive last, so they enter at the last gate; the flags are flop
# outputs and early. Each gate is placed at the mean of its anchors, roles (their base driver) and gates
# placed before it, in the table's order, which takes the last gates of the latest paths first.
GATES = [
    ("state0",           "AO22",  {"A1": "state0", "A2": "not_young_inside", "B1": "keep_young", "B2": "not_clear"},
                                                                            ["state0"]),
    ("state1",           "AO22",  {"A1": "state1", "A2": "state1", "B1": "keep_young", "B2": "not_clear"},
                                                                            ["state1"]),
    ("young",            "NOR2",  {"A": "ws1_n", "B": "ws0_n"},            ["ws1_n", "ws0_n"]),
    ("restart_or_young", "AO22",  {"A1": "restart", "A2": "restart", "B1": "young", "B2": "young"},
                                                                            ["not_reject"]),
    ("measured_outside", "NOR2",  {"A": "restart", "B": "outside_n"},      ["outside_n"]),
    ("low_or_outside",   "NAND2", {"A": "low_n", "B": "outside_n"},        ["low_n", "outside_n"]),
    ("measured_inside",  "NOR2",  {"A": "restart", "B": "low_or_outside"}, ["low_or_outside"]),
    ("no_acquire",       "NAND2", {"A": "restart", "B": "acquire_n"},      ["acquire_n"]),
    ("not_young_inside", "NAND2", {"A": "young", "B": "measured_inside"},  ["state0", "young"]),
    ("stays_young",      "NAND2", {"A": "measured_outside", "B": "young"}, ["state0", "young"]),
    ("to_young",         "NAND2", {"A": "no_acquire", "B": "stays_young"}, ["state0"]),
    ("not_to_young",     "INV",   {"A": "to_young"},                       ["state0"]),
    ("keep_young",       "NOR2",  {"A": "not_keep", "B": "not_to_young"},  ["state0", "state1"]),
]

# Re-driven nets, by the gate that drives them now. A state bit's net keeps its buffer tree and wires,
# and its base driver moves to the spare's input ("driver"). Restart reaches the gate's verdict at one
# input of the OR that forms it, and only that pin moves to the spare's output ("reader"), since the
# restart net runs on to other logic.
REDRIVEN = {
    "state0": ("state0", "driver", None),
    "state1": ("state1", "driver", None),
    "restart_or_young": ("restart", "reader", "not_reject"),
}
DRIVER_MOVED = {role for role, mode, other in REDRIVEN.values() if mode == "driver"}

CELLS = {"NAND2": "NAND2x1_ASAP7_75t_R", "NOR2": "NOR2x1_ASAP7_75t_R", "INV": "INVx1_ASAP7_75t_R",
         "AO22": "AO22x1_ASAP7_75t_R"}
CELL_INPUTS = {"NAND2": ["A", "B"], "NOR2": ["A", "B"], "INV": ["A"], "AO22": ["A1", "A2", "B1", "B2"]}


def gate_net(name):
    return PREFIX + name


def base_copy(role):
    """The new net of a state bit's base driver."""
    return PREFIX + role + "_base"


def input_net(source):
    """The net that a gate input named by a role or a gate reads after the edit."""
    if source in ROLES:
        return base_copy(source) if source in DRIVER_MOVED else ROLES[source][0]
    return gate_net(source)


def output_net(name):
    if name in REDRIVEN and REDRIVEN[name][1] == "driver":
        return ROLES[REDRIVEN[name][0]][0]
    return gate_net(name)


def loads_of(design):
    loads = {}
    for name, (master, pins) in design.instances.items():
        for pin, net in pins.items():
            if not design.is_output(name, pin):
                loads.setdefault(design.resolve(net), []).append((name, pin))
    return loads


def moved_pins(design, gate):
    """The pins that a re-driving gate takes over: the base driver's output, or the reads of the net by
    the driver cell of the other role."""
    role, mode, other = REDRIVEN[gate]
    net = ROLES[role][0]
    if mode == "driver":
        return [design.drivers[net]]
    cell = design.drivers[ROLES[other][0]][0]
    master, pins = design.instances[cell]
    return [(cell, pin) for pin, source in pins.items() if not design.is_output(cell, pin) and design.resolve(source) == net]


def check_roles(design, functions):
    """Fail unless every role net is where and what the edit takes it for."""
    problems = []
    for role, (net, what) in ROLES.items():
        if net not in design.drivers:
            problems.append("%s: %s has no driver" % (role, net))
    for role, flop in ROLE_FLOPS.items():
        net = ROLES[role][0]
        if net not in design.drivers:
            continue
        inst, pin = design.drivers[net]
        if pin != "QN" or not database_name(inst).replace("\\", "").startswith(ENGINE + flop + "$"):
            problems.append("%s: %s is driven by %s %s, not the QN of %s" % (role, net, inst, pin, flop))
    if problems:
        return problems

    # Functions of the decision nets with every register-file word zero, so that no value is bad
    width = 1024
    rng = random.Random(7)
    flags = {name: rng.getrandbits(width) for name in
             ("ws0", "ws1", "restart", "low", "mismatch", "outside", "raised", "steep", "gate_off")}
    flops = {"ws0": "sequencer.was_state[0]", "ws1": "sequencer.was_state[1]", "restart": "issue_stage.restart",
             "low": "issue_stage.low", "mismatch": "issue_stage.mismatch", "outside": "issue_stage.outside",
             "raised": "issue_stage.raised", "steep": "issue_stage.steep", "gate_off": "configuration.control_gate_off"}
    by_flop = {}
    for inst in design.registers():
        plain = database_name(inst).replace("\\", "")
        for name, flop in flops.items():
            if plain.startswith(ENGINE + flop + "$"):
                by_flop[inst] = flags[name]

    def start(kind, inst, pin):
        if kind == "register" and inst in by_flop:
            return by_flop[inst]
        if kind == "register" and "register_file" in inst:
            return 0
        return rng.getrandbits(width)

    evaluator = Evaluator(design, functions, width, start)
    mask = (1 << width) - 1
    f = flags
    acquired = ~(f["ws1"] | f["ws0"]) & mask
    gated = ~(f["restart"] | f["low"] | f["gate_off"]) & mask
    reject = gated & ((acquired & f["mismatch"]) | (~acquired & f["outside"] & (~f["raised"] | f["steep"])))
    keep = ~(f["restart"] & f["low"]) & ~reject & mask
    for role, expected in (("not_reject", ~reject & mask), ("not_keep", ~keep & mask), ("restart", f["restart"])):
        if evaluator.value(ROLES[role][0]) != expected:
            problems.append("%s: %s does not compute %s" % (role, ROLES[role][0], ROLES[role][1]))

    # Each state bit feeds the write of every chain-state flop of its bit
    for bit, role in enumerate(("state0", "state1")):
        net = ROLES[role][0]
        readers = {inst for inst, pin in design.loads.get(net, [])}
        flops_of_bit = [inst for inst in design.registers()
                        if re.search(r"valid_bits\.state\\?\[(\d+)\\?\]", inst)
                        and int(re.search(r"state\\?\[(\d+)", inst).group(1)) % 2 == bit]
        fed = [inst for inst in flops_of_bit if design.instances[inst][1].get("D") in
               {design.instances[reader][1].get("Y") for reader in readers}]
        if len(flops_of_bit) != 64 or len(fed) != 64:
            problems.append("%s: %s feeds the D logic of %d of %d chain-state flops of bit %d"
                            % (role, net, len(fed), len(flops_of_bit), bit))

    # Restart reaches the verdict at one pin of the verdict's driver
    for gate, (role, mode, other) in REDRIVEN.items():
        if mode == "reader" and len(moved_pins(design, gate)) != 1:
            problems.append("%s: %s is not read once by the driver of %s" % (gate, ROLES[role][0], ROLES[other][0]))
    return problems


def verilog_name(name):
    """Verilog form of a database name, escaped with its brackets as written."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.match(r"^[A-Za-z_][\w$]*$", plain) else "\\" + plain + " "


def synth_command(arguments):
    functions = library_functions(arguments.libs)
    design = Netlist(arguments.base, MACROS)
    design.loads = loads_of(design)
    problems = check_roles(design, functions)
    for problem in problems:
        print("eco: " + problem)
    if problems:
        sys.exit(1)
    print("eco: every role net of the base's synthesized netlist checked")

    # Hand each moved pin to its new net
    with open(arguments.base) as handle:
        text = handle.read()
    for gate, (role, mode, other) in REDRIVEN.items():
        net = ROLES[role][0]
        target = base_copy(role) if mode == "driver" else gate_net(gate)
        for inst, pin in moved_pins(design, gate):
            pattern = re.compile(r"(\n\s*\S+\s+%s\s*\([^;]*?)\.%s\(%s\)" % (re.escape(verilog_name(inst)), pin,
                                                                           re.escape(verilog_name(net))), re.S)
            text, count = pattern.subn(lambda match: match.group(1) + ".%s(%s)" % (pin, target), text, count=1)
            if count != 1:
                sys.exit("eco: cannot find pin %s of %s on %s in %s" % (pin, inst, net, arguments.base))
            print("eco: %s %s moved from %s to %s" % (inst, pin, net, target))

    # Declare the new nets ahead of every instance, and add the gates before the end of the module
    wires = ["  wire %s;" % gate_net(name) for name, kind, pins, at in GATES if output_net(name) == gate_net(name)]
    wires += ["  wire %s;" % base_copy(role) for role in sorted(DRIVER_MOVED)]
    header = text.index(";", text.index("module ")) + 1
    text = text[:header] + "\n" + "\n".join(wires) + text[header:]
    lines = []
    for name, kind, pins, at in GATES:
        connections = [".%s(%s)" % (pin, verilog_name(input_net(source))) for pin, source in pins.items()]
        connections.append(".Y(%s)" % verilog_name(output_net(name)))
        lines.append("  %s %s (%s);" % (CELLS[kind], PREFIX + name + "_gate", ", ".join(connections)))
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("eco: %d gates added and %d nets re-driven in %s" % (len(GATES), len(REDRIVEN), arguments.out))


def read_def(path):
    """Places and masters of the components, and the pins of each net, from a DEF."""
    places, masters, nets = {}, {}, {}
    section = None
    entry = ""
    component = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            text = entry.strip()
            entry = ""
            if section == "COMPONENTS":
                match = component.match(text)
                if match:
                    name, master, x, y = match.groups()
                    places[name] = (int(x), int(y))
                    masters[name] = master
            elif text.startswith("- "):
                name = text.split()[1]
                nets[name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
    return places, masters, nets


def same_functions(synth, final, functions, names):
    """Nets of the list that are missing from the final netlist or whose function differs there, with
    scan held off."""
    width = 512

    def start(kind, inst, pin):
        if kind == "port" and inst in ("scan_en", "test_mode"):
            return 0
        key = "%s:%s:%s" % (kind, inst, pin if kind not in ("register", "port", "open") else "")
        return random.Random(key).getrandbits(width)

    first = Evaluator(synth, functions, width, start)
    second = Evaluator(final, functions, width, start)
    return [name for name in names if name not in final.drivers or first.value(name) != second.value(name)]


def mean(points):
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


def layout_command(arguments):
    functions = library_functions(arguments.libs)
    synth = Netlist(arguments.synth, MACROS)
    final = Netlist(arguments.final, MACROS)
    differ = same_functions(synth, final, functions, [net for net, what in ROLES.values()])
    for net in differ:
        print("eco: %s is missing from the base's final netlist or computes another function there" % net)
    if differ:
        sys.exit(1)
    print("eco: every role net has the synthesized netlist's function in the base's final netlist")
    places, masters, nets = read_def(arguments.def_file)
    net_of_pin = {pin: name for name, pins in nets.items() for pin in pins}

    # Free spares of each type: every input on its group's tie net and the output open
    free = {kind: [] for kind in CELLS}
    for inst, master in sorted(masters.items()):
        kind = next((kind for kind, cell in CELLS.items() if cell == master), None)
        if not inst.startswith(arguments.spare_prefix) or kind is None:
            continue
        tie = inst.rsplit("_", 2)[0] + "_tie"
        if all(net_of_pin.get((inst, pin)) == tie for pin in CELL_INPUTS[kind]) and (inst, "Y") not in net_of_pin:
            free[kind].append(inst)
    print("eco: free spares " + ", ".join("%s %d" % (kind, len(cells)) for kind, cells in free.items()))

    # Give each gate, in the table's order, the free spare of its type nearest to its anchors
    position, targets, chosen = {}, {}, {}
    for name, kind, pins, at in GATES:
        points = [places[final.drivers[ROLES[anchor][0]][0]] if anchor in ROLES else position[anchor] for anchor in at]
        x, y = targets[name] = mean(points)
        best = min(free[kind], key=lambda inst: (abs(places[inst][0] - x) + abs(places[inst][1] - y), inst))
        free[kind].remove(best)
        chosen[name] = best
        position[name] = places[best]

    # Edits for the route: the moved pins first, then each spare's pins
    edits = []
    for gate, (role, mode, other) in REDRIVEN.items():
        target = base_copy(role) if mode == "driver" else gate_net(gate)
        moved = moved_pins(final, gate)
        if len(moved) != 1:
            sys.exit("eco: %d pins to move from %s for %s" % (len(moved), ROLES[role][0], gate))
        for inst, pin in moved:
            edits.append(("disconnect", inst, pin))
            edits.append(("connect", inst, pin, target))
    for name, kind, pins, at in GATES:
        spare = chosen[name]
        for pin, source in pins.items():
            edits.append(("disconnect", spare, pin))
            edits.append(("connect", spare, pin, input_net(source)))
        edits.append(("connect", spare, "Y", output_net(name)))
    with open(arguments.out, "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")

    with open(arguments.report, "w") as handle:
        handle.write("gate\tcell\tspare\tx_um\ty_um\ttarget_x_um\ttarget_y_um\n")
        for name, kind, pins, at in GATES:
            spare = chosen[name]
            handle.write("%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % (name, CELLS[kind], spare, places[spare][0] / 1000,
                         places[spare][1] / 1000, targets[name][0] / 1000, targets[name][1] / 1000))
    groups = sorted({chosen[name].rsplit("_", 2)[0] for name, kind, pins, at in GATES})
    print("eco: %d gates on spares of %d groups (%s), %d edits in %s" % (len(GATES), len(groups), " ".join(groups),
                                                                          len(edits), arguments.out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    synth = commands.add_parser("synth", help="edit the base's synthesized netlist")
    synth.add_argument("--base", required=True)
    synth.add_argument("--out", required=True)
    synth.add_argument("--libs", nargs="+", required=True)
    synth.set_defaults(run=synth_command)
    layout = commands.add_parser("layout", help="map the gates onto spare cells of the base's layout")
    layout.add_argument("--synth", required=True, help="the base's synthesized netlist")
    layout.add_argument("--final", required=True, help="the base's final netlist")
    layout.add_argument("--def", dest="def_file", required=True, help="the base's final DEF")
    layout.add_argument("--spare-prefix", default="spare_")
    layout.add_argument("--out", required=True, help="edits for the route")
    layout.add_argument("--report", required=True, help="spare of each gate")
    layout.add_argument("--libs", nargs="+", required=True)
    layout.set_defaults(run=layout_command)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
