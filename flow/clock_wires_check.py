#!/usr/bin/env python3
# Clock wires of two layouts
"""Compare the wires of every clock net of a base DEF with those of a later DEF.

usage: clock_wires_check.py BASE_DEF DEF [--nets FILE]

The nets compared are those of the base with USE CLOCK and every net that a clock cell (buffer,
inverter, delay cell or clock gate) drives from a clock input. A net passes when the later DEF
routes it with exactly the base's wire statements. A net whose pins the later layout changes may
carry added wire, and passes when every via, patch and stretch of segment of the base is still
drawn, though a segment may be split where a new branch joins it.
Exits 1 when a net differs.

New wire of other nets that runs closer to a clock net's non-default rule wire than the rule's
spacing is listed too, since it adds coupling to that net.
"""

import argparse
import collections
import re
import sys

# Clock cells of the kit, with the input that carries the clock and the output
CLOCK_CELLS = [(re.compile(r"^ICGx"), "CLK", "GCLK"),
               (re.compile(r"^(BUFx|INVx|HB\dx|CKINVDC)"), "A", "Y")]

# Database units a micron of both DEFs
UNITS = 1000

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def sections(path):
    """Masters of the components, each net's text and the spacing of each rule's layers, from a DEF."""
    masters = {}
    nets = {}
    special = set()
    rules = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not entry:
                word = text.split(" ", 1)[0]
                if word in ("COMPONENTS", "NETS", "SPECIALNETS", "NONDEFAULTRULES"):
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
            fields = body.split()
            if section == "COMPONENTS":
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                nets[fields[1]] = body
            elif section == "NONDEFAULTRULES":
                layers = re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)
                rules[fields[1]] = {layer: (int(width), int(spacing)) for layer, width, spacing in layers}
            else:
                special.add(fields[1])
    return masters, nets, special, rules


def pins_of(body):
    head = body.split(" + ", 1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def statements(body):
    """Wire statements of a net, each with its points written out in full."""
    tokens = body.rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
    found = collections.Counter()
    wire_type = None
    current = []
    index = 0

    def close():
        if current:
            found[canonical(wire_type, current)] += 1

    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            close()
            current = []
            wire_type = keyword if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") else None
            index += 2
            continue
        if wire_type is not None:
            if token == "NEW":
                close()
                current = []
            else:
                current.append(token)
        index += 1
    close()
    return found


def canonical(wire_type, tokens):
    text = " ".join(tokens)
    words = []
    last_x = last_y = None
    position = 0
    for match in POINT.finditer(text):
        words.append(text[position:match.start()].strip())
        x, y, extension = match.groups()
        if not words[-1].endswith("RECT") and not words[-1].endswith("VIRTUAL"):
            x = last_x if x == "*" else x
            y = last_y if y == "*" else y
            last_x, last_y = x, y
        words.append(f"({x} {y}{' ' + extension if extension else ''})")
        position = match.end()
    words.append(text[position:].strip())
    return wire_type + " " + " ".join(word for word in words if word)


def elements(found):
    """Segments, vias and patches of a net's wire statements, for a comparison by shape."""
    segments = collections.defaultdict(list)
    others = collections.Counter()
    for statement, count in found.items():
        words = statement.split()
        layer = words[1]
        style = "TAPER" if "TAPER" in words else ""
        points = [tuple(map(int, point.split()[:2])) for point in re.findall(r"\(([^)]*)\)", statement)]
        if "RECT" in words or "VIRTUAL" in words or len(points) == 1:
            others[statement] += count
            continue
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                segments[(layer, style, "y", y0)].append((min(x0, x1), max(x0, x1)))
            else:
                segments[(layer, style, "x", x0)].append((min(y0, y1), max(y0, y1)))
        if not words[-1].endswith(")"):
            others[f"{layer} {points[-1]} {words[-1]}"] += count
    return segments, others


def covered(base, later):
    """Whether every shape of the base is still drawn in the later wire."""
    base_segments, base_others = elements(base)
    later_segments, later_others = elements(later)
    if base_others - later_others:
        return False
    for line, spans in base_segments.items():
        union = sorted(later_segments.get(line, []))
        for low, high in spans:
            reach = low
            for start, end in union:
                if start <= reach < end:
                    reach = end
            if reach < high:
                return False
    return True


def new_stretches(base, later):
    """Stretches of segment of a later wire that the base wire of the same net does not draw."""
    base_segments, _ = elements(base)
    later_segments, _ = elements(later)
    found = {}
    for line, spans in later_segments.items():
        drawn = sorted(base_segments.get(line, []))
        for low, high in spans:
            pieces = [(low, high)]
            for start, end in drawn:
                pieces = [part for a, b in pieces for part in ((a, min(b, start)), (max(a, end), b)) if part[1] > part[0]]
            if pieces:
                found.setdefault(line, []).extend(pieces)
    return found


def rule_of(body):
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    return match.group(1) if match else None


def beside_rule_wires(base_nets, other_nets, held, rules):
    """New wire of other nets that runs closer to a clock net's rule wire than the rule's spacing.

    Returns (rule net, other net, layer, gap, run) for each such stretch. The rule keeps the layer's
    own width on this kit, so both wires are taken at the rule's width.
    """
    lines = collections.defaultdict(list)
    for name in held:
        rule = rule_of(base_nets[name])
        if rule not in rules:
            continue
        segments, _ = elements(statements(base_nets[name]))
        for (layer, _, axis, coordinate), spans in segments.items():
            if layer in rules[rule]:
                width, spacing = rules[rule][layer]
                lines[(layer, axis)] += [(coordinate, low, high, name, width, spacing) for low, high in spans]
    found = []
    for name, body in other_nets.items():
        if name in held or base_nets.get(name) == body:
            continue
        segments = new_stretches(statements(base_nets.get(name, "")), statements(body))
        for (layer, _, axis, coordinate), spans in segments.items():
            for line, low, high, rule_net, width, spacing in lines.get((layer, axis), []):
                gap = abs(coordinate - line) - width
                if gap >= spacing:
                    continue
                for start, end in spans:
                    run = min(end, high) - max(start, low) + width
                    if run > 0:
                        found.append((rule_net, name, layer, gap, run))
    return found


def held_nets(masters, nets):
    """Clock nets of a layout: USE CLOCK, and the nets that clock cells drive from them."""
    pins_by_net = {name: pins_of(body) for name, body in nets.items()}
    net_of_pin = {}
    for name, pins in pins_by_net.items():
        for pin in pins:
            net_of_pin[pin] = name
    held = {name for name, body in nets.items() if "+ USE CLOCK" in body}
    pending = list(held)
    while pending:
        name = pending.pop()
        for inst, pin in pins_by_net[name]:
            master = masters.get(inst, "")
            for pattern, clock_input, output in CLOCK_CELLS:
                if pattern.match(master) and pin == clock_input:
                    driven = net_of_pin.get((inst, output))
                    if driven and driven not in held:
                        held.add(driven)
                        pending.append(driven)
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--nets", help="file that gets the names of the nets compared")
    args = parser.parse_args()

    print(f"clock wires: reading {args.base}", flush=True)
    base_masters, base_nets, _, rules = sections(args.base)
    print(f"clock wires: reading {args.other}", flush=True)
    _, other_nets, other_special, _ = sections(args.other)

    held = sorted(held_nets(base_masters, base_nets))
    marked = sum(1 for name in held if "+ USE CLOCK" in base_nets[name])
    print(f"clock wires: comparing {len(held)} nets ({marked} USE CLOCK, {len(held) - marked} driven by clock cells)")
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("".join(name + "\n" for name in held))

    differing = []
    extended = 0
    for name in held:
        before = statements(base_nets[name])
        if name not in other_nets:
            where = "a special net" if name in other_special else "missing"
            differing.append(name)
            print(f"clock wires: DIFFERS {name}: {where} in the later layout")
            continue
        after = statements(other_nets[name])
        removed = before - after
        added = after - before
        new_pins = pins_of(other_nets[name]) - pins_of(base_nets[name])
        lost_pins = pins_of(base_nets[name]) - pins_of(other_nets[name])
        if not removed and not added:
            continue
        if (new_pins or lost_pins) and covered(before, after):
            extended += 1
            print(f"clock wires: kept {name}, {sum(added.values())} statements added for {len(new_pins)} new "
                  f"and {len(lost_pins)} lost pins")
            continue
        differing.append(name)
        print(f"clock wires: DIFFERS {name}: {sum(removed.values())} of {sum(before.values())} statements gone, "
              f"{sum(added.values())} added, {len(new_pins)} new and {len(lost_pins)} lost pins")

    # Report new wire that runs within the spacing of a clock net's rule, which adds coupling to it
    beside = beside_rule_wires(base_nets, other_nets, set(held), rules)
    for rule_net, name, layer, gap, run in sorted(beside):
        print(f"clock wires: beside {rule_net}: {name} on {layer}, {gap / UNITS:.3f} um apart for {run / UNITS:.3f} um")
    print(f"clock wires: {len(beside)} stretches of new wire within the rule's spacing of "
          f"{len({item[0] for item in beside})} rule nets")
    print(f"clock wires: {len(held)} nets compared, {len(held) - len(differing) - extended} equal, "
          f"{extended} with changed pins whose base wire is all kept, {len(differing)} differ")
    print("clock wires: " + ("FAIL" if differing else "PASS"))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
