#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys

CHAINS = 8
CLOCKS = ("clk_core", "clk_sample", "clk_ring")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip()


def read_netlist(path):
    """Instances with their pins, and the nets that assigns join."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (cell, pins)
        for pin in ("QN", "Q", "Y", "GCLK", "H", "L"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases[net_name(target)] = net_name(source)
    return cells, drivers, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def kind(cell):
    base = cell.split("_ASAP7")[0]
    if base.startswith("SDF"):
        return "flop"
    if base.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "logic"


def clock_port(net, cells, drivers, aliases):
    """Follow a clock pin back through buffers, inverters and clock gates to a port."""
    for _ in range(64):
        net = resolve(net, aliases)
        if net in CLOCKS:
            return net
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        cell, pins = cells[name]
        role = kind(cell)
        if role in ("buffer", "inverter"):
            net = pins["A"]
        elif role == "gate":
            net = pins["CLK"]
        else:
            return None
    return None


def trace(chain, cells, drivers, aliases):
    """Walk one chain back from its scan_out port to its scan_in port."""
    net = resolve("scan_out[%d]" % chain, aliases)
    flops = []
    inversions = 0
    clocks = set()
    while True:
        net = resolve(net, aliases)
        if net == "scan_in[%d]" % chain:
            break
        if net not in drivers:
            return None, "net %s has no driver" % net
        name, pin = drivers[net]
        cell, pins = cells[name]
        role = kind(cell)
        if role == "flop":
            flops.append(name)
            inversions += 1
            clocks.add(clock_port(pins["CLK"], cells, drivers, aliases))
            net = pins["SI"]
        elif role == "buffer":
            net = pins["A"]
        elif role == "inverter":
            inversions += 1
            net = pins["A"]
        else:
            return None, "net %s is driven by %s (%s), not by a scan path" % (net, name, cell)
        if len(flops) > len(cells):
            return None, "loop at %s" % name
    flops.reverse()
    return {"flops": flops, "invert": inversions % 2, "clocks": clocks}, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare flops, which stand on no chain")
    arguments = parser.parse_args()

    print("scan: reading %s" % arguments.netlist)
    cells, drivers, aliases = read_netlist(arguments.netlist)
    scan_flops = {name for name, (cell, _pins) in cells.items() if kind(cell) == "flop"}
    spares = {name for name in scan_flops if arguments.spare_prefix and name.startswith(arguments.spare_prefix)}
    scan_flops -= spares
    print("scan: %d instances, %d scan flops%s" % (len(cells), len(scan_flops), ", %d spare flops apart" % len(spares) if spares else ""))

    # trace every chain
    failed = 0
    rows = []
    on_chains = set()
    for chain in range(CHAINS):
        result, error = trace(chain, cells, drivers, aliases)
        if error:
            print("scan: chain %d broken: %s" % (chain, error))
            failed += 1
            rows.append((0, 0, 0))
            continue
        clocks = result["clocks"]
        if len(clocks) != 1 or None in clocks:
            print("scan: chain %d is clocked by %s, not by one clock port" % (chain, sorted(map(str, clocks))))
            failed += 1
        clock = sorted(map(str, clocks))[0]
        repeated = on_chains.intersection(result["flops"])
        if repeated:
            print("scan: chain %d shares %d flops with an earlier chain" % (chain, len(repeated)))
            failed += 1
        on_chains.update(result["flops"])
        print("scan: chain %d on %s, %d flops, %s at scan_out" % (
            chain, clock, len(result["flops"]), "inverted" if result["invert"] else "true"))
        rows.append((CLOCKS.index(clock) if clock in CLOCKS else 0, result["invert"], len(result["flops"])))

    # every scan flop on a chain
    missing = scan_flops - on_chains
    if missing:
        print("scan: %d scan flops are on no chain, for example %s" % (len(missing), sorted(missing)[0]))
        failed += 1

    with open(arguments.out, "w") as handle:
        for clock, invert, length in rows:
            handle.write("%08x\n" % ((clock << 24) | (invert << 20) | length))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
