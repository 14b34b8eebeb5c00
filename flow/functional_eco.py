#!/usr/bin/env python3
"""Netlist steps of the functional ECO"""

import argparse
import json
import os
import re
from collections import defaultdict

COPIED = ("rtl", "ucode", "model", "tb", "tests")
SEQUENTIAL = ("DFF", "SDF", "ASYNC", "DHL", "DLL")
CLOCK_PINS = ("CLK",)
TRANSPARENT = ("BUF", "HB", "CKBUF")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def database_name(text):
    """The database's name of a Verilog identifier: escaped ones keep their brackets escaped."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].replace("[", "\\[").replace("]", "\\]")
    return text


def base_cell(master):
    """Function of a kit cell without its size and flavour, as NAND2 for NAND2xp5_ASAP7_75t_R."""
    name = master.split("_ASAP7")[0]
    match = re.match(r"^(.*?)x(p?\d+[a-z0-9]*)$", name)
    return match.group(1) if match else name


class Netlist:
    """A flat gate netlist: ports, instances with their pins, and the driver of each net."""

    def __init__(self, path, macros):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs, self.outputs = set(), set()
        self.instances = {}
        self.aliases = {}
        for statement in body.split(";"):
            if not statement.strip():
                continue
            match = PORT.match(statement)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = database_name(name)
                    bits = [name] if high is None else ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            if re.match(r"^\s*wire\b", statement):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.aliases[database_name(match.group(1))] = database_name(match.group(2))
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit("eco: cannot read %r in %s" % (statement.strip()[:80], path))
            master, name, connections = match.group(1), database_name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    bits = [database_name(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                elif net.strip():
                    pins[pin] = database_name(net)
            self.instances[name] = (master, pins)
        self.macros = {name for name, (master, _) in self.instances.items() if master in macros}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(name, pin):
                    self.drivers[net] = (name, pin)

    def is_output(self, name, pin):
        if name in self.macros:
            return pin.split("[")[0].endswith("_out")
        return pin in OUTPUT_PINS

    def kind(self, name):
        master = self.instances[name][0]
        if name in self.macros:
            return "macro"
        if master.startswith(SEQUENTIAL):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("TIE"):
            return "tie"
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            return "physical"
        return "logic"

    def registers(self):
        return {name for name in self.instances if self.kind(name) == "register"}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


class Signatures:
    """Structural numbers of nets, shared between netlists: equal numbers mean the same gates on the same
    registers, ports and macro pins. Buffers and inverter pairs are passed through, and alike pins sorted."""

    def __init__(self):
        self.numbers = {}
        self.inverse = {}

    def of(self, design):
        found = {}
        for start in list(design.drivers) + list(design.inputs):
            stack = [start]
            path = set()
            while stack:
                net = stack[-1]
                if net in found:
                    stack.pop()
                    continue
                key, pending = self.key(design, net, found)
                if not pending:
                    found[net] = key[1] if key[0] == "same" else self.number(key)
                    path.discard(net)
                    stack.pop()
                elif net in path or path.intersection(pending):
                    found[net] = self.number(("loop", net))
                    path.discard(net)
                    stack.pop()
                else:
                    path.add(net)
                    stack.extend(pending)
        return found

    def key(self, design, net, found):
        if net in design.inputs:
            return ("port", net), []
        if net not in design.drivers:
            return ("open", net), []
        name, pin = design.drivers[net]
        master, pins = design.instances[name]
        kind = design.kind(name)
        if kind in ("register", "macro", "gate"):
            return (kind, name, pin), []
        if kind == "tie":
            return ("constant", master.startswith("TIEHI")), []
        inputs = [(other, design.resolve(pins[other])) for other in sorted(pins) if not design.is_output(name, other)]
        pending = [source for _, source in inputs if source not in found]
        if pending:
            return None, pending
        function = base_cell(master)
        if function.startswith(TRANSPARENT) and len(inputs) == 1:
            return ("same", found[inputs[0][1]]), []
        if function == "INV":
            source = found[inputs[0][1]]
            if self.inverse.get(source, ("",))[0] == "INV":
                return ("same", self.inverse[source][1]), []
            return ("INV", source), []

        # Pins of one letter are alike, and so are groups of one size, as in AO22 or FA
        groups = defaultdict(list)
        for other, source in inputs:
            groups[other.rstrip("0123456789")].append(found[source])
        return (function, pin, tuple(sorted(tuple(sorted(group)) for group in groups.values()))), []

    def number(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.numbers)
            self.inverse[self.numbers[key]] = key
        return self.numbers[key]


def design_command(arguments):
    # Paths count from the project's root, where the sign-off command runs the benches, and name the copy
    # inside the checkout: a build folder given by its absolute path is named through the build/ link
    folder = os.path.dirname(os.path.abspath(arguments.design))
    copy = os.path.relpath(folder)
    if copy.split(os.sep)[0] == "..":
        build = os.path.realpath("build")
        real = os.path.realpath(folder)
        if not real.startswith(build + os.sep):
            raise SystemExit("eco: %s is outside the checkout and outside the folder that build/ links to; "
                             "point build/ at the ECO's build folder" % folder)
        copy = os.path.join("build", os.path.relpath(real, build))

    def moved(path):
        return os.path.join(copy, path) if path.split("/")[0] in COPIED else path

    with open(arguments.design) as handle:
        design = json.load(handle)
    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design.get(key) or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
    if design.get("model"):
        design["model"] = moved(design["model"])

    # Point the testbench at the patched cases
    case_root = '"%s/"' % os.path.join(copy, "tests", "cases")
    defines = bench.get("defines") or {}
    if isinstance(defines, list):
        defines = [word for word in defines if word.split("=")[0] != "CASE_ROOT"] + ["CASE_ROOT=" + case_root]
    else:
        defines["CASE_ROOT"] = case_root
    bench["defines"] = defines

    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco: %s names %d RTL files under %s" % (arguments.design, len(design["files"]), copy))


def verilog_name(name):
    """The Verilog identifier of a database name."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\%s " % plain


def clock_net(design, name, other):
    """The net of the other netlist that clocks a register as its own clock pin's net does here."""
    net = design.resolve(design.instances[name][1]["CLK"])
    if net in design.inputs:
        return net
    driver = design.drivers.get(net)
    if driver and design.kind(driver[0]) == "gate" and driver[0] in other.instances:
        return other.instances[driver[0]][1]["GCLK"]
    raise SystemExit("eco: the clock of %s comes from neither a port nor a clock gate" % name)


def hold_registers(design, other, names):
    """Registers that hold their own value, standing in for those that only the other netlist has, so that
    the comparison pairs every register by name."""
    lines = []
    for index, name in enumerate(sorted(names)):
        master = other.instances[name][0]
        net = "eco_held_%d" % index
        lines.append("  wire %s;" % net)
        lines.append("  %s %s (.QN(%s), .CLK(%s), .D(%s));" % (
            master, verilog_name(name), net, verilog_name(clock_net(other, name, design)), net))
    return lines


def pair_command(arguments):
    base = Netlist(arguments.base, arguments.macros.split())
    patched = Netlist(arguments.patched, arguments.macros.split())
    added = patched.registers() - base.registers()
    removed = base.registers() - patched.registers()
    for path, design, other, names in ((arguments.base, base, patched, added), (arguments.patched, patched, base, removed)):
        with open(path) as handle:
            text = handle.read()
        end = text.rindex("endmodule")
        out = arguments.out_base if design is base else arguments.out_patched
        with open(out, "w") as handle:
            handle.write(text[:end] + "\n".join(hold_registers(design, other, names)) + "\n" + text[end:])
    with open(arguments.registers, "w") as handle:
        for name in sorted(added):
            handle.write("added\t%s\n" % name)
        for name in sorted(removed):
            handle.write("removed\t%s\n" % name)
    print("eco: %d registers added and %d removed by the patch" % (len(added), len(removed)))


def read_points(path):
    """{point: verdict} from the comparison of the two synthesized netlists."""
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                found[words[1].strip()] = words[0]
    return found


class Cones:
    """The patched netlist's logic behind each changed end, copied as far as the database lacks it."""

    def __init__(self, patched, final, prefix):
        self.patched, self.final, self.prefix = patched, final, prefix
        signatures = Signatures()
        self.final_numbers = signatures.of(final)
        self.patched_numbers = signatures.of(patched)
        self.existing = {}
        for net, number in self.final_numbers.items():
            rank = (self.rank(net), net)
            if number not in self.existing or rank < self.existing[number][0]:
                self.existing[number] = (rank, net)
        self.cells = {}
        self.reused = set()

    def rank(self, net):
        """Prefer the net nearest its source: no port wire and no buffer's copy, least of all a hold buffer's."""
        if net in self.final.inputs:
            return 3
        driver = self.final.drivers.get(net)
        if driver is None:
            return 4
        name, _pin = driver
        if not base_cell(self.final.instances[name][0]).startswith(TRANSPARENT):
            return 0
        source = self.final.resolve(self.final.instances[name][1].get("A", ""))
        return 0 if source in self.final.inputs else 2 if name.startswith("hold") else 1

    def new_net(self, net):
        return self.prefix + net

    def reusable(self, net):
        """Whether a database net carries this patched net. Constants are not taken from afar: their tie
        cells are copied beside their loads."""
        driver = self.patched.drivers.get(net)
        if driver and self.patched.kind(driver[0]) == "tie":
            return False
        return self.patched_numbers.get(net) in self.existing

    def source(self, net):
        """Reference to the database net that carries this patched net, copying its cone where none does."""
        net = self.patched.resolve(net)
        if self.reusable(net):
            found = self.existing[self.patched_numbers[net]][1]
            self.reused.add(found)
            return "db:" + found
        driver = self.patched.drivers.get(net)
        if driver is None:
            raise SystemExit("eco: patched net %s has no driver and no twin in the database" % net)
        name, _pin = driver
        kind = self.patched.kind(name)
        if kind == "register":
            return "new:" + self.new_net(net)
        if kind not in ("logic", "tie"):
            raise SystemExit("eco: patched net %s comes from %s (%s), which the database lacks" % (net, name, kind))
        self.copy(name)
        return "new:" + self.new_net(net)

    def copy(self, name):
        """Copy a gate and, gate by gate, what feeds it."""
        pending = [name]
        while pending:
            name = pending.pop()
            if name in self.cells:
                continue
            master, pins = self.patched.instances[name]
            connections = {}
            waiting = []
            for pin, net in sorted(pins.items()):
                net = self.patched.resolve(net)
                if self.patched.is_output(name, pin):
                    connections[pin] = "new:" + self.new_net(net)
                    continue
                driver = self.patched.drivers.get(net)
                if self.reusable(net) or driver is None or self.patched.kind(driver[0]) not in ("logic", "tie"):
                    connections[pin] = self.source(net)
                else:
                    connections[pin] = "new:" + self.new_net(net)
                    waiting.append(driver[0])
            self.cells[name] = (master, connections)
            pending.extend(waiting)

    def differs(self, final_net, patched_net):
        return self.final_numbers.get(self.final.resolve(final_net)) != self.patched_numbers.get(self.patched.resolve(patched_net))


def unescaped(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def bus(name):
    """A register's bus, as u_x.product for u_x.product[3]$_DFF_P_."""
    return re.sub(r"(\[\d+\])*(\$_\w+_)?$", "", name)


def unit(name):
    match = re.match(r"^u_\w+", name)
    return match.group(0) if match else "top"


def cones_command(arguments):
    macros = arguments.macros.split()
    patched = Netlist(arguments.patched, macros)
    final = Netlist(arguments.final, macros)
    points = read_points(arguments.points)
    taken = {"differs"} | ({"open"} if arguments.open_points == "changed" else set())
    cones = Cones(patched, final, arguments.prefix)
    by_plain = {unescaped(name): name for name in patched.instances}
    macro_names = sorted(patched.macros, key=len, reverse=True)

    # Find the ends whose function the patch changes
    ends = []
    left = []
    for point, verdict in sorted(points.items()):
        if verdict not in taken:
            if verdict != "differs":
                left.append(point)
            continue
        if point.endswith(":data"):
            name = by_plain.get(point[:-len(":data")])
            if name is not None and name in final.instances:
                ends.append(("cell", name, None))
            continue
        if point in patched.outputs:
            ends.append(("port", point, None))
            continue
        for name in macro_names:
            if point.startswith(unescaped(name) + "."):
                ends.append(("cell", name, point[len(unescaped(name)) + 1:]))
                break
        else:
            raise SystemExit("eco: no end of the patched netlist is called %s" % point)

    # A register bus with an open point is taken whole, so that the old logic behind it is swept whole
    # rather than kept beside its copy
    if "open" in taken:
        buses = {bus(point[:-len(":data")]) for point, verdict in points.items() if verdict == "open" and point.endswith(":data")}
        listed = {name for kind, name, _ in ends}
        for name in sorted(patched.registers()):
            if name in final.instances and name not in listed and bus(unescaped(name)) in buses:
                ends.append(("cell", name, None))

    # So is a register bus that sign-off's equivalence left undecided or found different on an earlier layout,
    # from the points.txt of its equiv folder
    if arguments.extra_points:
        with open(arguments.extra_points) as handle:
            extra = {bus(line.split()[2]) for line in handle
                     if len(line.split()) == 3 and line.split()[1] == "registers" and line.split()[0] in ("undecided", "differs")}
        listed = {name for kind, name, _ in ends}
        for name in sorted(patched.registers()):
            if name in final.instances and name not in listed and bus(unescaped(name)) in extra:
                ends.append(("cell", name, None))

    # Reconnect the changed ends of the database
    edits = []
    for kind, name, only in ends:
        if kind == "port":
            net = patched.resolve(name)
            if cones.differs(name, net):
                edits.append(("output", name, cones.source(net)))
            continue
        master, pins = patched.instances[name]
        for pin, net in sorted(pins.items()):
            if patched.is_output(name, pin) or pin in CLOCK_PINS or only not in (None, pin):
                continue
            present = final.instances[name][1].get(pin)
            if present is None or cones.differs(present, net):
                edits.append(("connect", name, pin, cones.source(net)))

    # New and removed registers, each new one with its clock's source
    added = sorted(patched.registers() - final.registers())
    # The base layout's spare flops are in neither synthesized netlist, and the patch keeps them
    spare = os.environ["SPARE_PREFIX"]
    removed = sorted(name for name in final.registers() - patched.registers() if not name.startswith(spare))
    registers = []
    for name in added:
        master, pins = patched.instances[name]
        clock = patched.resolve(pins["CLK"])
        if clock in patched.inputs:
            source = "port:" + clock
        elif clock in patched.drivers and patched.kind(patched.drivers[clock][0]) == "gate":
            source = "gate:" + patched.drivers[clock][0]
        else:
            raise SystemExit("eco: new register %s is clocked by neither a port nor a clock gate" % name)
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                continue
            net = patched.resolve(net)
            connections[pin] = "new:" + cones.new_net(net) if patched.is_output(name, pin) else cones.source(net)
        registers.append((name, master, source, connections))
    for kind in ("gate", "macro"):
        new = [name for name in patched.instances if patched.kind(name) == kind and name not in final.instances]
        if new:
            raise SystemExit("eco: the patch adds %s %s, which the ECO does not place" % (kind, new[0]))

    # Write the edits for the layout script, one a line, fields parted by tabs
    with open(arguments.out, "w") as handle:
        for name, (master, connections) in sorted(cones.cells.items()):
            handle.write("\t".join(["cell", arguments.prefix + name, master] + ["%s=%s" % item for item in sorted(connections.items())]) + "\n")
        for name, master, source, connections in registers:
            handle.write("\t".join(["register", name, master, source] + ["%s=%s" % item for item in sorted(connections.items())]) + "\n")
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
        for name in removed:
            handle.write("remove\t%s\n" % name)

    # Report the patch's size
    counts = defaultdict(int)
    for name in cones.cells:
        counts[unit(name)] += 1
    lines = ["changed ends        %d of %d compared points (%s)" % (len(ends), len(points), ", ".join(sorted(taken))),
             "points left open    %d%s" % (len(left), " (taken as unchanged)" if left else ""),
             "pins reconnected    %d" % len(edits),
             "gates copied        %d" % len(cones.cells),
             "registers added     %d" % len(added),
             "registers removed   %d" % len(removed),
             "database nets used  %d" % len(cones.reused)]
    lines += ["gates copied in %-12s %d" % (name, count) for name, count in sorted(counts.items())]
    lines += ["open point          %s" % point for point in left]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:7]:
        print("eco: " + line)


def count_command(arguments):
    def read(path):
        counts = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[1].isdigit():
                    counts[words[0]] = int(words[1])
        return counts

    base, patched = read(arguments.base), read(arguments.patched)
    print("%-24s %8s %8s %8s" % ("unit", "base", "patched", "change"))
    for name in sorted(base.keys() | patched.keys(), key=lambda name: (name == "total", name)):
        print("%-24s %8d %8d %+8d" % (name, base.get(name, 0), patched.get(name, 0), patched.get(name, 0) - base.get(name, 0)))


def except_command(arguments):
    def rows(path):
        if not os.path.exists(path):
            raise SystemExit("eco: %s is missing, so the exceptions cannot be listed" % path)
        with open(path) as handle:
            return [line.split()[0] for line in handle if line.strip() and not line.startswith("name ")]

    def names(path):
        return sorted({unescaped(name) for name in rows(path)})

    groups = [("registers that the patch adds, each on a leaf of its domain's tree", names(arguments.added)),
              ("registers that the patch removes", names(arguments.removed)),
              ("base cells that the patch leaves without a load, swept", names(arguments.swept)),
              ("spare flops, on no clock tree and no chain, by their prefix",
               ["%s*_sdfh_*" % os.environ["SPARE_PREFIX"]] if any("sdf" in name.lower() for name in names(arguments.spares)) else []),
              ("base cells that the legalizer moved", sorted({name for path in arguments.moved for name in names(path)}))]
    lines = ["except = ["]
    for reason, members in groups:
        if members:
            lines.append("  # %s (%d)" % (reason, len(members)))
            lines += ['  "%s",' % name for name in members]
    lines.append("]")
    with open(arguments.toml) as handle:
        text = handle.read()
    begin, end = "# except begin\n", "# except end\n"
    if begin not in text or end not in text:
        raise SystemExit("eco: %s has no except block between its markers" % arguments.toml)
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    with open(arguments.toml, "w") as handle:
        handle.write(head + begin + "\n".join(lines) + "\n" + end + tail)
    print("eco: %s excepts %s" % (arguments.toml, ", ".join("%d %s" % (len(members), reason.split(",")[0]) for reason, members in groups)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("design", help="rewrite the patched copy's design.json")
    command.add_argument("design")
    command.set_defaults(run=design_command)

    command = commands.add_parser("count", help="cells of each unit at the base's and the patched synthesis")
    command.add_argument("--base", required=True)
    command.add_argument("--patched", required=True)
    command.set_defaults(run=count_command)

    command = commands.add_parser("pair", help="pair the registers of both synthesized netlists for their comparison")
    command.add_argument("--base", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--macros", required=True)
    command.add_argument("--out-base", required=True)
    command.add_argument("--out-patched", required=True)
    command.add_argument("--registers", required=True)
    command.set_defaults(run=pair_command)

    command = commands.add_parser("cones", help="list the edits that give the database the patched netlist's logic")
    command.add_argument("--patched", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--macros", required=True)
    command.add_argument("--prefix", required=True)
    command.add_argument("--open-points", choices=("changed", "unchanged"), default="changed")
    command.add_argument("--extra-points", default="", help="sign-off's equiv points.txt, whose registers are taken as changed")
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=cones_command)

    command = commands.add_parser("except", help="write the frozen check's exceptions into the ECO's configuration")
    command.add_argument("--toml", required=True)
    command.add_argument("--added", required=True)
    command.add_argument("--removed", required=True)
    command.add_argument("--swept", required=True)
    command.add_argument("--spares", required=True)
    command.add_argument("--moved", nargs="*", default=[])
    command.set_defaults(run=except_command)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
