#!/usr/bin/env python3
# Metal-only ECO, wires and checks

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_wires_check as clock_wires  # noqa: E402

UNITS = 1000
SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def say(text):
    print(f"metal eco: {text}", flush=True)


# Layout reading

def read_def(path):
    """Sections of a DEF as dicts of entry text by name, with the die and the rules' layers."""
    found = {section: {} for section in SECTIONS}
    die = None
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not entry:
                word = text.split(" ", 1)[0]
                if word == "DIEAREA":
                    die = tuple(int(value) for value in NUMBER.findall(text))
                    continue
                if word in SECTIONS:
                    section = word
                    continue
                if word == "END":
                    section = None
                    continue
            if section is None or not text:
                continue
            entry.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(entry)
            entry = []
            name = body.split()[1]
            found[section][name] = body
    rules = {}
    for name, body in found["NONDEFAULTRULES"].items():
        rules[name] = {layer: (int(width), int(spacing))
                       for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}
    found["rules"] = rules
    found["die"] = die
    return found


def read_lefs(paths):
    """Layers in order with width and spacing, via shapes and cell pin shapes, in database units."""
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = [line.split("#", 1)[0].strip() for line in handle]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index] != "END PROPERTYDEFINITIONS":
                    index += 1
            elif words[0] == "LAYER" and len(words) == 2 and words[1] not in layers:
                name = words[1]
                layer = {"index": len(layers), "type": None, "width": 0, "spacing": 0}
                while index < len(lines) and lines[index] != f"END {name}":
                    item = lines[index].split()
                    if item[:1] == ["TYPE"]:
                        layer["type"] = item[1]
                    elif item[:1] == ["WIDTH"] and not layer["width"]:
                        layer["width"] = round(float(item[1]) * UNITS)
                    elif item[:1] == ["SPACING"] and len(item) == 3 and not layer["spacing"]:
                        layer["spacing"] = round(float(item[1]) * UNITS)
                    index += 1
                layers[name] = layer
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                rects = []
                current = None
                while index < len(lines) and lines[index] != f"END {name}":
                    item = lines[index].replace(";", " ").split()
                    if item[:1] == ["LAYER"]:
                        current = item[1]
                    elif item[:1] == ["RECT"]:
                        rects.append((current, *[round(float(value) * UNITS) for value in item[1:5]]))
                    index += 1
                vias[name] = rects
            elif words[0] == "MACRO":
                name = words[1]
                macro = {"size": (0, 0), "pins": collections.defaultdict(list)}
                pin = None
                current = None
                while index < len(lines) and lines[index] != f"END {name}":
                    item = lines[index].replace(";", " ").split()
                    if item[:1] == ["SIZE"]:
                        macro["size"] = (round(float(item[1]) * UNITS), round(float(item[3]) * UNITS))
                    elif item[:1] == ["PIN"]:
                        pin = item[1]
                    elif item[:1] == ["OBS"]:
                        pin = None
                    elif item[:1] == ["LAYER"]:
                        current = item[1]
                    elif item[:1] == ["RECT"] and pin:
                        macro["pins"][pin].append((current, *[round(float(value) * UNITS) for value in item[1:5]]))
                    elif item[:1] == ["POLYGON"] and pin:
                        values = [round(float(value) * UNITS) for value in item[1:]]
                        xs, ys = values[0::2], values[1::2]
                        macro["pins"][pin].append((current, min(xs), min(ys), max(xs), max(ys)))
                    index += 1
                macros[name] = macro
    return layers, vias, macros


def def_vias(found, lef_vias):
    """Shapes of every via that the DEF may place, its own and the LEF's."""
    vias = dict(lef_vias)
    for name, body in found["VIAS"].items():
        rects = [(layer, *map(int, values)) for layer, *values in
                 re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
        if "+ VIARULE" in body:
            cut = list(map(int, re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups()))
            bottom, cut_layer, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body).groups()
            spacing = list(map(int, re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups()))
            enclosure = list(map(int, re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()))
            match = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            rows, columns = map(int, match.groups()) if match else (1, 1)
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            x0, y0 = -width // 2, -height // 2
            rects = [(cut_layer, x0, y0, x0 + width, y0 + height),
                     (bottom, x0 - enclosure[0], y0 - enclosure[1], x0 + width + enclosure[0], y0 + height + enclosure[1]),
                     (top, x0 - enclosure[2], y0 - enclosure[3], x0 + width + enclosure[2], y0 + height + enclosure[3])]
        vias[name] = rects
    return vias


def transform(rect, orient, width, height):
    """A cell's rectangle in its placed orientation, with the placed box's corner at the origin."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        return x0, y0, x1, y1
    if orient == "FS":
        return x0, height - y1, x1, height - y0
    if orient == "FN":
        return width - x1, y0, width - x0, y1
    if orient == "S":
        return width - x1, height - y1, width - x0, height - y0
    raise ValueError(f"orientation {orient} is not handled")


def rotate(rect, orient):
    """A port pin's rectangle, turned about its origin."""
    x0, y0, x1, y1 = rect
    corners = {"N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)], "W": [(-y0, x0), (-y1, x1)],
               "E": [(y0, -x0), (y1, -x1)], "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)],
               "FW": [(y0, x0), (y1, x1)], "FE": [(-y0, -x0), (-y1, -x1)]}[orient]
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


class Layout:
    """A DEF read with the LEFs: components, nets with their pins and wires, and shapes."""

    def __init__(self, path, lefs):
        self.path = path
        self.found = read_def(path)
        self.layers, lef_vias, self.macros = lefs
        self.vias = def_vias(self.found, lef_vias)
        self.components = {}
        for name, body in self.found["COMPONENTS"].items():
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
            self.components[name] = (body.split()[2], place)
        self.nets = self.found["NETS"]
        self.rules = self.found["rules"]
        self.inst_names = {plain(name): name for name in self.components}
        self.net_names = {plain(name): name for name in self.nets}

    def pins(self, name):
        return clock_wires.pins_of(self.nets[name]) if name in self.nets else set()

    def rule(self, name):
        return clock_wires.rule_of(self.nets.get(name, ""))

    def pin_rects(self, inst, pin):
        """Shapes of a cell's pin, or of a port for the instance PIN."""
        if inst == "PIN":
            body = self.found["PINS"].get(pin, "")
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
            if not place:
                return []
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            found = []
            for layer, *values in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                x0, y0, x1, y1 = rotate(tuple(map(int, values)), orient)
                found.append((layer, x + x0, y + y0, x + x1, y + y1))
            return found
        master, place = self.components[inst]
        macro = self.macros[master]
        _, x, y, orient = place
        found = []
        for layer, *rect in macro["pins"].get(pin, []):
            x0, y0, x1, y1 = transform(rect, orient, *macro["size"])
            found.append((layer, x + x0, y + y0, x + x1, y + y1))
        return found

    def elements(self, name):
        """Wire statements of a net in order, each as its text and its shapes."""
        body = self.nets.get(name, "")
        rule = self.rules.get(self.rule(name) or "", {})
        return [(text, self.statement_rects(text, rule)) for text in wire_statements(body)]

    def statement_rects(self, text, rule):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[1]
        tapered = "TAPER" in tokens
        width = self.layers[layer]["width"] if tapered or layer not in rule else rule[layer][0]
        rects = []
        points = []
        index = 2
        last = [None, None]
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
                last = [x, y]
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                x, y = last
                rects.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                index += 7
            elif token in self.vias:
                x, y = last
                for via_layer, x0, y0, x1, y1 in self.vias[token]:
                    rects.append((via_layer, x + x0, y + y0, x + x1, y + y1))
                index += 1
            else:
                index += 1
        half = width // 2
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            ea = half if ea is None else ea
            eb = half if eb is None else eb
            if ya == yb:
                (low, el), (high, eh) = sorted([(xa, ea), (xb, eb)])
                rects.append((layer, low - el, ya - half, high + eh, ya + half))
            else:
                (low, el), (high, eh) = sorted([(ya, ea), (yb, eb)])
                rects.append((layer, xa - half, low - el, xa + half, high + eh))
        return rects


def canonical(text):
    """A statement as the clock wire check writes it, for its comparison by shape."""
    return next(iter(clock_wires.statements("+ " + text)))


def plain(name):
    """A name as the edit list and the database give it, without the DEF's escapes."""
    return name.replace("\\", "")


def wire_statements(body):
    """Texts of the ROUTED statements of a net, each with its layer first."""
    routed = re.split(r"\+ (?=[A-Z])", body)
    found = []
    for part in routed:
        if not part.startswith(("ROUTED ", "FIXED ", "COVER ", "NOSHIELD ")):
            continue
        text = part.split(" ", 1)[1].rstrip().rstrip(";").strip()
        for statement in re.split(r"\s+NEW\s+", text):
            if statement:
                found.append("ROUTED " + statement.strip())
    return found


def touches(a, b):
    """Whether two shapes on one layer overlap with some area, as joined metal does."""
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def gap(a, b):
    dx = max(a[1] - b[3], b[1] - a[3], 0)
    dy = max(a[2] - b[4], b[2] - a[4], 0)
    return math.hypot(dx, dy)


def upper_layer(layout, layer, first):
    """Whether a layer is a routing layer at or above another, or the cut just below that one."""
    order = layout.layers
    if layer not in order or first not in order:
        return False
    return order[layer]["index"] >= order[first]["index"] - (1 if order[layer]["type"] == "CUT" else 0)


# Pruning of the base wires of changed nets

def prune(layout, name, kept_pins, lost_pins, held=None, always=False):
    """Statements of a net that still serve its kept pins once the lost pins' branches are cut.

    A statement on a lost pin goes first. Then a statement that reaches no kept pin goes when the
    statements left touch it at one of its ends alone, which makes it a dead end, and so its whole
    branch goes, statement by statement. Statements that 'held' picks never go, and patches stay
    with the wire that they sit on. A net that loses no pin keeps every statement, unless 'always'
    asks for its dead ends to be cut too.
    """
    elements = layout.elements(name)
    if not lost_pins and not always:
        return [text for text, _ in elements], []
    kept_rects = [rect for pin in kept_pins for rect in layout.pin_rects(*pin)]
    lost_rects = [rect for pin in lost_pins for rect in layout.pin_rects(*pin)]
    patches = {index for index, (text, _) in enumerate(elements) if is_patch(layout, text)}
    joined = collections.defaultdict(set)
    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            if any(touches(a, b) for a in elements[i][1] for b in elements[j][1]):
                joined[i].add(j)
                joined[j].add(i)
    ends = [statement_ends(layout, text) for text, _ in elements]
    alive = set(range(len(elements))) - patches
    for index in list(alive):
        if any(touches(rect, lost) for rect in elements[index][1] for lost in lost_rects):
            alive.discard(index)
    anchored = {index for index in alive if any(touches(rect, pin) for rect in elements[index][1] for pin in kept_rects)
                or (held and held(elements[index][0]))}
    changed = True
    while changed:
        changed = False
        for index in sorted(alive - anchored):
            touched = {contact(layout, ends[index], elements[index][1], ends[other], elements[other][1])
                       for other in joined[index] & alive} - {None}
            if len(touched) <= 1:
                alive.discard(index)
                changed = True
    alive |= {index for index in patches if joined[index] & alive}
    return [elements[index][0] for index in sorted(alive)], [elements[index][0] for index in range(len(elements))
                                                             if index not in alive]


def is_patch(layout, text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    return "RECT" in words and words.count("(") == 2 and not any(word in layout.vias for word in words)


def statement_ends(layout, text):
    """The points where a statement can join others: the ends of its wire, or its via on both layers."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[1]
    points = []
    last = [None, None]
    for index, word in enumerate(words):
        if word == "(" and "RECT" not in words[max(0, index - 1):index]:
            values = words[index + 1:words.index(")", index)]
            last = [last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1])]
            points.append(tuple(last))
    vias = [word for word in words if word in layout.vias]
    if not vias:
        return [(layer, *points[0]), (layer, *points[-1])]
    other = [rect[0] for rect in layout.vias[vias[-1]]
             if rect[0] != layer and layout.layers.get(rect[0], {}).get("type") == "ROUTING"]
    return [(layer, *points[0]), (other[0], *points[-1])]


def contact(layout, ends, rects, other_ends, other_rects):
    """Where a statement that touches another joins it: at the nearest of its ends to one of the other's
    ends, at an end that lies on the other, or in the middle where an end of the other lies on it.
    Pads that only overlap give None."""
    best = (None, None)
    for number, (layer, x, y) in enumerate(ends):
        for other_layer, u, v in other_ends:
            distance = math.hypot(u - x, v - y)
            if other_layer == layer and distance <= layout.layers[layer]["width"] and (best[1] is None or distance < best[1]):
                best = (number, distance)
    if best[0] is not None:
        return best[0]
    for number, (layer, x, y) in enumerate(ends):
        if any(rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in other_rects):
            return number
    for layer, u, v in other_ends:
        if any(rect[0] == layer and rect[1] <= u <= rect[3] and rect[2] <= v <= rect[4] for rect in rects):
            return "middle"
    return None


def upper_test(layout, name, first):
    """A test of whether a statement of a net draws on a layer whose masks stay."""
    rule = layout.rules.get(layout.rule(name) or "", {})
    return lambda text: any(upper_layer(layout, rect[0], first) for rect in layout.statement_rects(text, rule))


def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#"):
                continue
            if fields[0] == "disconnect" and len(fields) == 3:
                edits.append(("disconnect", fields[1], fields[2], None))
            elif fields[0] == "connect" and len(fields) == 4:
                edits.append(("connect", fields[1], fields[2], fields[3]))
            else:
                sys.exit(f"metal eco: {path}:{number}: an edit is 'disconnect INSTANCE PIN' or 'connect INSTANCE PIN NET'")
    return edits


def apply_edits(layout, edits):
    """Pins of every net once the edits are made on the layout's connectivity."""
    net_pins = {name: set(layout.pins(name)) for name in layout.nets}
    pin_net = {pin: name for name, pins in net_pins.items() for pin in pins}
    for kind, inst, pin, net in edits:
        if plain(inst) not in layout.inst_names:
            sys.exit(f"metal eco: no instance {inst} in {layout.path}")
        key = (layout.inst_names[plain(inst)], pin)
        net = layout.net_names.get(plain(net), net) if net else None
        if kind == "disconnect":
            if key not in pin_net:
                sys.exit(f"metal eco: {inst}/{pin} is on no net in {layout.path}")
            net_pins[pin_net.pop(key)].discard(key)
        else:
            if key in pin_net:
                sys.exit(f"metal eco: {inst}/{pin} is still on {pin_net[key]}; disconnect it first")
            net_pins.setdefault(net, set()).add(key)
            pin_net[key] = net
    return net_pins


def changed_nets(base, net_pins):
    found = {}
    for name, pins in net_pins.items():
        before = base.pins(name) if name in base.nets else set()
        if name not in base.nets:
            found[name] = ("new", set(), pins)
        elif pins != before:
            found[name] = ("changed", before - pins, pins - before)
    return found


def clock_net_names(layout):
    masters = {name: master for name, (master, _) in layout.components.items()}
    return clock_wires.held_nets(masters, layout.nets)


def command_prune(args):
    lefs = read_lefs(args.lef)
    say(f"reading {args.base}")
    base = Layout(args.base, lefs)
    edits = read_edits(args.edits)
    net_pins = apply_edits(base, edits)
    changed = changed_nets(base, net_pins)
    clocks = clock_net_names(base)
    failed = 0
    with open(args.nets, "w") as nets_file, open(args.kept, "w") as kept_file:
        entries = []
        for name in sorted(changed):
            kind, lost, gained = changed[name]
            if name in clocks:
                say(f"FAIL {name} is a clock net, which this stage does not route")
                failed += 1
            upper = upper_test(base, name, args.first_held)
            kept, removed = prune(base, name, net_pins[name] - gained, lost, upper) if kind == "changed" else ([], [])
            stranded = [text for text in prune(base, name, net_pins[name] - gained, lost)[1] if upper(text)]
            say(f"{name}: {kind}, {len(lost)} pins lost, {len(gained)} gained, {len(kept)} base statements kept, "
                f"{len(removed)} cut")
            if stranded:
                say(f"{name} keeps {len(stranded)} statements on {args.first_held} or above that served only its lost "
                    f"pins; the route must join them to the new pins")
            nets_file.write(f"{plain(name)}\t{kind}\t{len(lost)}\t{len(gained)}\t{len(kept)}\t{len(removed)}\t"
                            + " ".join(f"{plain(inst)}/{pin}" for inst, pin in sorted(gained)) + "\n")
            if kept:
                pins = " ".join(f"( {plain(inst)} {pin} )" for inst, pin in sorted(net_pins[name]))
                entries.append(f"- {plain(name)} {pins} + ROUTED " + "\n  NEW ".join(text.split(" ", 1)[1] for text in kept) + " ;\n")
        kept_file.write(f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n")
    say(f"{len(changed)} changed nets, {sum(1 for kind, _, _ in changed.values() if kind == 'new')} of them new")
    return 1 if failed else 0


# Guards beside the clock wires

def clock_rule(layout):
    """The non-default rule that the clock nets carry, by layer as (width, spacing)."""
    clocks = clock_net_names(layout)
    used = collections.Counter(layout.rule(name) for name in clocks if layout.rule(name))
    if not used:
        sys.exit("metal eco: no clock net carries a non-default rule")
    name = used.most_common(1)[0][0]
    return name, layout.rules[name], clocks


def command_guards(args):
    lefs = read_lefs(args.lef)
    say(f"reading {args.def_file}")
    layout = Layout(args.def_file, lefs)
    rule_name, rule, clocks = clock_rule(layout)
    with open(args.nets) as handle:
        names = [line.split("\t")[0] for line in handle if line.strip()]
    names = [layout.net_names.get(name, name) for name in names]
    boxes = [rect for name in names if name in layout.nets for pin in layout.pins(name) for rect in layout.pin_rects(*pin)]
    margin = round(args.margin * UNITS)
    window = (min(box[1] for box in boxes) - margin, min(box[2] for box in boxes) - margin,
              max(box[3] for box in boxes) + margin, max(box[4] for box in boxes) + margin)
    layers = set(args.layers.split(","))

    # Keep the strips off the base wires that the changed nets keep, which may stand at the layer's
    # spacing from a clock wire as the base drew them; a strip over them would have the router move them
    kept = collections.defaultdict(list)
    for name, body in read_def(args.kept)["NETS"].items():
        net_rule = layout.rules.get(layout.rule(layout.net_names.get(name, name)) or "", {})
        for text in wire_statements(body):
            for layer, x0, y0, x1, y1 in layout.statement_rects(text, net_rule):
                if layer in rule:
                    room = rule[layer][1]
                    kept[layer].append((x0 - room, y0 - room, x1 + room, y1 + room))
    die = layout.found["die"]
    count = 0
    cut = 0
    with open(args.out, "w") as handle:
        for name in sorted(clocks):
            for _, rects in layout.elements(name):
                for layer, x0, y0, x1, y1 in rects:
                    if layer not in layers or layer not in rule:
                        continue
                    if x1 < window[0] or x0 > window[2] or y1 < window[1] or y0 > window[3]:
                        continue
                    clearance = rule[layer][1] - layout.layers[layer]["spacing"]
                    thickness = clearance // 2
                    if thickness <= 0:
                        continue
                    u0, v0 = max(x0 - clearance, die[0]), max(y0 - clearance, die[1])
                    u1, v1 = min(x1 + clearance, die[2]), min(y1 + clearance, die[3])
                    for strip in ((u0, v0, u1, v0 + thickness), (u0, v1 - thickness, u1, v1),
                                  (u0, v0, u0 + thickness, v1), (u1 - thickness, v0, u1, v1)):
                        pieces = [strip]
                        for obstacle in kept[layer]:
                            pieces = [part for piece in pieces for part in subtract(piece, obstacle)]
                        cut += pieces != [strip]
                        for piece in pieces:
                            handle.write(f"{name}\t{layer}\t" + "\t".join(map(str, piece)) + "\n")
                            count += 1
    corners = ", ".join(f"{value / UNITS:.1f}" for value in window)
    say(f"{count} guard strips beside the clock wires on {args.layers} in ({corners}) um at the spacing of {rule_name}, "
        f"{cut} cut back at kept base wires")

    # Block the layers whose masks stay over the whole die, but for holes around the base wire that the
    # changed nets keep there, so that the router adds nothing to those masks and can still keep that wire
    holes = collections.defaultdict(list)
    room = round(args.hole * UNITS)
    for name, body in read_def(args.kept)["NETS"].items():
        net_rule = layout.rules.get(layout.rule(layout.net_names.get(name, name)) or "", {})
        for text in wire_statements(body):
            for layer, x0, y0, x1, y1 in layout.statement_rects(text, net_rule):
                holes[layer].append((x0 - room, y0 - room, x1 + room, y1 + room))
    blocks = 0
    with open(args.blockages, "w") as handle:
        for layer in args.blocked.split(","):
            for x0, y0, x1, y1 in complement(die, holes[layer]):
                handle.write(f"{layer}\t{x0}\t{y0}\t{x1}\t{y1}\n")
                blocks += 1
            if holes[layer]:
                say(f"{layer} blocked but for {len(holes[layer])} holes at kept base wire")
    say(f"{blocks} blockages on {args.blocked}")
    return 0


def complement(area, holes):
    """Rectangles that cover an area but the holes, in vertical slabs."""
    x0, y0, x1, y1 = area
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes if a < x1 and c > x0 and b < y1 and d > y0]
    edges = sorted({x0, x1} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    found = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        bottom = y0
        for low, high in spans:
            if low > bottom:
                found.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < y1:
            found.append((left, bottom, right, y1))
    return found


def subtract(box, hole):
    """Pieces of a box outside another."""
    x0, y0, x1, y1 = box
    u0, v0, u1, v1 = hole
    if u0 >= x1 or u1 <= x0 or v0 >= y1 or v1 <= y0:
        return [box]
    pieces = []
    if v0 > y0:
        pieces.append((x0, y0, x1, v0))
    if v1 < y1:
        pieces.append((x0, v1, x1, y1))
    low, high = max(y0, v0), min(y1, v1)
    if u0 > x0:
        pieces.append((x0, low, u0, high))
    if u1 < x1:
        pieces.append((u1, low, x1, high))
    return pieces


# Checks of the routed layout against the base

def statement_layers(layout, text):
    """Layers of a statement's shapes: its wire's, its via's cut and its patch's."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layers = []
    if words.count("(") - 2 * words.count("RECT") >= 2 or "RECT" in words:
        layers.append(words[1])
    for word in words:
        if word in layout.vias:
            layers += [rect[0] for rect in layout.vias[word] if layout.layers.get(rect[0], {}).get("type") == "CUT"]
    return layers


def new_rects(layout, base_layout, name):
    """Shapes of a net's later wire that no shape of its base wire contains."""
    drawn = collections.defaultdict(list)
    for _, rects in base_layout.elements(name):
        for rect in rects:
            drawn[rect[0]].append(rect)
    found = []
    for _, rects in layout.elements(name):
        for rect in rects:
            if not any(old[1] <= rect[1] and old[2] <= rect[2] and rect[3] <= old[3] and rect[4] <= old[4]
                       for old in drawn[rect[0]]):
                found.append(rect)
    return found


def clearance_faults(base, layout, names, rule, clocks):
    """New shapes of the named nets that lie nearer a clock shape than the rule's spacing of its layer."""
    shapes = collections.defaultdict(list)
    for name in clocks:
        for _, rects in layout.elements(name):
            for rect in rects:
                if rect[0] in rule:
                    shapes[rect[0]].append((rect, name))
    buckets = collections.defaultdict(list)
    step = 2 * UNITS
    for layer, items in shapes.items():
        for rect, name in items:
            for i in range(rect[1] // step - 1, rect[3] // step + 2):
                for j in range(rect[2] // step - 1, rect[4] // step + 2):
                    buckets[(layer, i, j)].append((rect, name))
    faults = {}
    checked = 0
    nearest = None
    for name in names:
        for rect in new_rects(layout, base, name):
            if rect[0] not in rule:
                continue
            checked += 1
            spacing = rule[rect[0]][1]
            seen = set()
            for i in range(rect[1] // step, rect[3] // step + 1):
                for j in range(rect[2] // step, rect[4] // step + 1):
                    for clock_rect, clock_name in buckets.get((rect[0], i, j), []):
                        if clock_name == name or (clock_rect, clock_name) in seen:
                            continue
                        seen.add((clock_rect, clock_name))
                        distance = gap(rect, clock_rect)
                        if nearest is None or distance / spacing < nearest[0] / nearest[1]:
                            nearest = (distance, spacing, rect[0], clock_name)
                        key = (name, rect, clock_name)
                        if distance < spacing and (key not in faults or distance < faults[key][0]):
                            faults[key] = (distance, spacing)
    return [(name, clock_name, rect, distance, spacing) for (name, rect, clock_name), (distance, spacing)
            in sorted(faults.items())], checked, nearest


def report_clearance(base, layout, names):
    rule_name, rule, clocks = clock_rule(base)
    faults, checked, nearest = clearance_faults(base, layout, names, rule, clocks)
    for name, clock_name, rect, distance, spacing in faults:
        say(f"FAIL clearance: {name} on {rect[0]} at ({rect[1] / UNITS:.3f}, {rect[2] / UNITS:.3f}) lies "
            f"{distance / UNITS:.3f} um from {clock_name}, where {rule_name} asks {spacing / UNITS:.3f} um")
    spacings = ", ".join(f"{layer} {spacing / UNITS:.3f}" for layer, (_, spacing) in rule.items() if layer != "Pad")
    say(f"clearance: {checked} new shapes against {len(clocks)} clock nets at the spacing of {rule_name} ({spacings} um), "
        f"{len({(name, rect) for name, _, rect, _, _ in faults})} too near")
    if nearest:
        say(f"clearance: nearest {nearest[0] / UNITS:.3f} um on {nearest[2]} from {nearest[3]}, "
            f"against {nearest[1] / UNITS:.3f} um")
    return len({(name, rect) for name, _, rect, _, _ in faults})


def command_clearance(args):
    lefs = read_lefs(args.lef)
    say(f"reading {args.base}")
    base = Layout(args.base, lefs)
    say(f"reading {args.def_file}")
    layout = Layout(args.def_file, lefs)
    names = sorted(name for name in layout.nets if base.nets.get(name) != layout.nets[name])
    return 1 if report_clearance(base, layout, names) else 0


def command_check(args):
    lefs = read_lefs(args.lef)
    say(f"reading {args.base}")
    base = Layout(args.base, lefs)
    say(f"reading {args.def_file}")
    layout = Layout(args.def_file, lefs)
    failed = []

    def verdict(check, faults, text):
        say(f"{'PASS' if not faults else 'FAIL'} {check}: {text}")
        if faults:
            failed.append(check)

    # Cells: place, orientation and master of every component, fill included
    added = sorted(set(layout.components) - set(base.components))
    removed = sorted(set(base.components) - set(layout.components))
    resized = sorted(name for name in base.components if name in layout.components
                     and base.components[name][0] != layout.components[name][0])
    moved = sorted(name for name in base.components if name in layout.components
                   and base.components[name][1] != layout.components[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            say(f"cell {label}: {name}")
    verdict("cells", added or removed or resized or moved,
            f"{len(layout.components)} components, cells_added {len(added)}, cells_removed {len(removed)}, "
            f"cells_resized {len(resized)}, cells_moved {len(moved)}")

    # Connectivity: the base's with the edits applied
    edits = read_edits(args.edits)
    expected = {name: pins for name, pins in apply_edits(base, edits).items() if pins or name in layout.nets}
    changed = changed_nets(base, expected)
    actual = {name: layout.pins(name) for name in layout.nets}
    wrong = sorted(name for name in set(expected) | set(actual) if expected.get(name, set()) != actual.get(name, set()))
    for name in wrong[:10]:
        say(f"net {name}: pins {sorted(actual.get(name, set()) - expected.get(name, set()))} not expected, "
            f"{sorted(expected.get(name, set()) - actual.get(name, set()))} missing")
    verdict("connectivity", wrong, f"{len(actual)} nets, {len(changed)} changed by {len(edits)} edits, {len(wrong)} differ")

    # Wires of the nets that the edits leave alone
    differing = sorted(name for name in base.nets if name not in changed and base.nets[name] != layout.nets.get(name))
    for name in differing[:10]:
        say(f"net {name} keeps its pins but its wiring differs from the base's")
    others = {}
    for section in ("SPECIALNETS", "PINS", "VIAS"):
        others[section] = sorted(name for name in set(base.found[section]) | set(layout.found[section])
                                 if base.found[section].get(name) != layout.found[section].get(name))
    kept = len([name for name in base.nets if name not in changed]) - len(differing)
    verdict("unchanged nets", differing or any(others.values()),
            f"{kept} nets with the base's wiring, {len(differing)} differ; "
            f"{len(others['SPECIALNETS'])} of {len(base.found['SPECIALNETS'])} supply nets, "
            f"{len(others['PINS'])} of {len(base.found['PINS'])} ports and "
            f"{len(others['VIAS'])} of {len(base.found['VIAS'])} vias of the DEF differ")

    # Layers: every statement added or removed, by layer, and nothing on or above the first held layer
    added_layers = collections.Counter()
    removed_layers = collections.Counter()
    upper = []
    rerouted = 0
    for name in sorted(set(base.nets) | set(layout.nets)):
        before = collections.Counter(wire_statements(base.nets.get(name, "")))
        after = collections.Counter(wire_statements(layout.nets.get(name, "")))
        if before == after:
            continue
        rerouted += 1
        for text, count in (after - before).items():
            for layer in statement_layers(layout, text):
                added_layers[layer] += count
            rule = layout.rules.get(layout.rule(name) or "", {})
            if any(upper_layer(layout, rect[0], args.first_held) for rect in layout.statement_rects(text, rule)):
                upper.append((name, "added", text))
        for text, count in (before - after).items():
            for layer in statement_layers(base, text):
                removed_layers[layer] += count
            rule = base.rules.get(base.rule(name) or "", {})
            if any(upper_layer(base, rect[0], args.first_held) for rect in base.statement_rects(text, rule)):
                upper.append((name, "removed", text))
    layer_names = sorted(set(added_layers) | set(removed_layers), key=lambda layer: layout.layers.get(layer, {}).get("index", 99))
    for layer in layer_names:
        say(f"shapes on {layer}: {added_layers[layer]} added, {removed_layers[layer]} removed")
    for name, how, text in upper[:10]:
        say(f"net {name}: {how} {text}")
    for name in sorted({name for name, _, _ in upper}):
        say(f"{name} changes wire on {args.first_held} or above; the netlist edit must choose another point for it")
    verdict("upper masks", upper, f"{len(upper)} statements added or removed on {args.first_held} and above, or on the cut below it")
    say(f"nets_rerouted {rerouted}")

    # Wires of the changed nets: how much of the base wire that each keeps is still drawn, and what is
    # left without a pin, which must hold nothing on the layers whose masks stay
    dead_upper = []
    for name in sorted(changed):
        kind, lost, gained = changed[name]
        if kind != "new":
            kept, _ = prune(base, name, expected[name] - gained, lost, upper_test(base, name, args.first_held))
            later = clock_wires.statements(layout.nets.get(name, ""))
            drawn = sum(1 for text in kept if clock_wires.covered(collections.Counter([canonical(text)]), later))
            say(f"kept wire of {name}: {drawn} of {len(kept)} base statements still drawn")
        _, dead = prune(layout, name, actual.get(name, set()), set(), always=True)
        upper = [text for text in dead if upper_test(layout, name, args.first_held)(text)]
        if dead:
            say(f"dead ends of {name}: {len(dead)} statements reach no pin, {len(upper)} of them on {args.first_held} or above")
        dead_upper += [(name, text) for text in upper]
    verdict("dead upper wire", dead_upper, f"{len(dead_upper)} statements on {args.first_held} or above of changed nets reach no pin")

    # Clearance of the new wires from the clock wires
    faults = report_clearance(base, layout, sorted(changed))
    verdict("clock clearance", faults, f"{faults} new shapes within the clock rule's spacing")

    # Clock wires, net by net
    clocks = clock_net_names(base)
    touched = sorted(name for name in clocks if base.nets[name] != layout.nets.get(name))
    verdict("clock wires", touched, f"{len(clocks)} clock nets, {len(touched)} with other wiring")

    say("PASS" if not failed else f"FAIL ({', '.join(failed)})")
    return 1 if failed else 0


def command_paths(args):
    """A table of the worst setup and hold through each changed net, beside the base at the same endpoints."""
    rows = []
    for grade in args.grades:
        for corner in ("slow", "fast"):
            eco_file = os.path.join(args.dir, f"paths_eco_{grade}_{corner}.txt")
            base_file = os.path.join(args.dir, f"paths_base_{grade}_{corner}.txt")
            with open(eco_file) as eco, open(base_file) as base:
                for eco_line, base_line in zip(eco, base):
                    name, check, pin, through, worst = eco_line.rstrip("\n").split("\t")
                    base_worst = base_line.rstrip("\n").split("\t")[4]
                    rows.append((grade, check, name, pin, float(base_worst), float(through), float(worst)))
    width = max(len(row[3]) for row in rows) if rows else 8
    print(f"{'constraints':<12} {'check':<6} {'endpoint':<{width}} {'base':>8} {'through':>8} {'worst':>8} {'change':>8}  net")
    for grade, check, name, pin, base_worst, through, worst in rows:
        print(f"{grade:<12} {check:<6} {pin:<{width}} {base_worst:8.1f} {through:8.1f} {worst:8.1f} {worst - base_worst:+8.1f}  {name}")
    print("Slacks in ps: the base's worst at the endpoint, the change's worst through the net and at the endpoint.")
    for grade in args.grades:
        for check in ("setup", "hold"):
            picked = [row for row in rows if row[0] == grade and row[1] == check]
            if picked:
                low = min(picked, key=lambda row: row[6])
                print(f"{grade} {check}: worst through the changed nets {low[6]:.1f} ps at {low[3]} (base {low[4]:.1f} ps), "
                      f"largest loss {max(row[4] - row[6] for row in picked):.1f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO: base wires kept, guards and checks")
    commands = parser.add_subparsers(dest="command", required=True)

    prune_parser = commands.add_parser("prune", help="changed nets and the base wires that each keeps")
    prune_parser.add_argument("--base", required=True)
    prune_parser.add_argument("--edits", required=True)
    prune_parser.add_argument("--nets", required=True, help="file that gets the changed nets")
    prune_parser.add_argument("--kept", required=True, help="DEF net entries of the base wires kept")

    guards_parser = commands.add_parser("guards", help="strips that keep new wires clear of the clock wires")
    guards_parser.add_argument("--def", dest="def_file", required=True)
    guards_parser.add_argument("--nets", required=True)
    guards_parser.add_argument("--kept", required=True, help="base wires kept, as prune writes them")
    guards_parser.add_argument("--layers", required=True, help="layers with commas, such as M1,M2")
    guards_parser.add_argument("--margin", type=float, default=10.0, help="um around the changed nets' pins")
    guards_parser.add_argument("--out", required=True)
    guards_parser.add_argument("--blocked", required=True, help="layers whose masks stay, with commas, such as V5,M6")
    guards_parser.add_argument("--hole", type=float, default=0.1, help="um of room around kept wire in the blockages")
    guards_parser.add_argument("--blockages", required=True, help="file that gets the blockages")

    for name, text in (("clearance", "new wires within the clock rule's spacing of a clock wire"),
                       ("check", "the routed layout against the base and the edits")):
        sub = commands.add_parser(name, help=text)
        sub.add_argument("--base", required=True)
        sub.add_argument("--def", dest="def_file", required=True)
        if name == "check":
            sub.add_argument("--edits", required=True)

    for sub in commands.choices.values():
        sub.add_argument("--lef", nargs="+", required=True)
        sub.add_argument("--first-held", default="M6", help="lowest routing layer whose masks stay")

    paths_parser = commands.add_parser("paths", help="timing through the changed nets beside the base's")
    paths_parser.add_argument("--dir", required=True, help="folder of the timing reports of both layouts")
    paths_parser.add_argument("--grades", nargs="+", required=True, help="constraint names, such as func func_1ghz")
    args = parser.parse_args()
    return {"prune": command_prune, "guards": command_guards, "clearance": command_clearance,
            "check": command_check, "paths": command_paths}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
