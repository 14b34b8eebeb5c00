#!/usr/bin/env python3
# SRAM clock gate shares of the workload run

import argparse
import os
import re
import sys

# Gate checked by each check instance, and its group
GATES = {
    "u_fb_wcheck": ("capture write", "u_fb_wgate"),
    "u_ref_wcheck": ("capture write", "u_ref_wgate"),
    "u_fb_rcheck": ("capture read", "u_fb_rgate"),
    "u_ref_rcheck": ("capture read", "u_ref_rgate"),
    "u_check0": ("state", "u_gate0"),
    "u_check1": ("state", "u_gate1"),
}
GROUP_SIZES = {"capture write": 8, "capture read": 8, "state": 2}

COUNT_LINE = re.compile(r"^gate_share: (\S+)\.u_edge_counter (\d+) (\d+) (\d+) (\d+) ([0-9.]+) ([0-9.]+)$")


def fail(reason):
    print(f"gate_share: FAIL {reason}")
    sys.exit(1)


def share(gated, clock):
    return f"{100.0 * gated / clock:.2f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("table")
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    # Remove the last table, so that a failed run leaves none
    if os.path.exists(args.table):
        os.remove(args.table)

    # Check the simulation itself
    try:
        with open(args.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"no simulation log: {error}")
    if args.status != 0:
        errors = [line for line in lines if "ERROR" in line]
        first = f", first error: {errors[0].strip()}" if errors else ""
        fail(f"the simulator exited with {args.status}, log in {args.log}{first}")

    bench_lines = [line for line in lines if not line.startswith("gate_share:")]
    last = bench_lines[-1] if bench_lines else "nothing"
    if last != "BENCH PASS":
        fail(f"the testbench's last line is '{last}', not BENCH PASS")

    # Read the counters
    gates = {}
    for line in lines:
        if not line.startswith("gate_share:"):
            continue
        match = COUNT_LINE.match(line)
        if not match:
            fail(f"unreadable counter line: {line}")
        path, *counts = match.groups()
        scope, check = path.rsplit(".", 1)
        if check not in GATES:
            fail(f"a counter sits on an unknown check instance: {path}")
        group, gate = GATES[check]
        name = scope.split(".", 2)[-1] + "." + gate
        if name in gates:
            fail(f"two counters report for {name}")
        clock, gated, clock_window, gated_window = (int(count) for count in counts[:4])
        if clock == 0 or clock_window == 0:
            fail(f"the counter of {name} saw no clock edge")
        if gated > clock or gated_window > clock_window:
            fail(f"the counter of {name} saw more gated edges than clock edges")
        gates[name] = (group, clock, gated, clock_window, gated_window, float(counts[4]), float(counts[5]))

    found = {group: sum(1 for gate in gates.values() if gate[0] == group) for group in GROUP_SIZES}
    if found != GROUP_SIZES:
        summary = ", ".join(f"{found[group]} of {size} {group}" for group, size in GROUP_SIZES.items())
        fail(f"{len(gates)} of {sum(GROUP_SIZES.values())} gates report counts ({summary})")
    print(f"gate_share: {len(gates)} gates report counts")

    # Write the table
    start = max(gate[5] for gate in gates.values())
    end = max(gate[6] for gate in gates.values())
    width = max(len(name) for name in gates) + 2
    header = f"{'gate':<{width}}{'group':<15}{'clock':>9}{'gated':>9}{'share':>9}{'clock':>11}{'gated':>9}{'share':>9}"
    rule = "-" * len(header)
    out = [
        f"SRAM clock gates in the workload run {args.run}",
        f"Whole run: 0 to {end:.3f} ns. After reset: {start:.3f} ns (power-on reset released) to {end:.3f} ns.",
        "Edges are rising edges of the gate's ungated clock and of its gated clock.",
        "",
        f"{'':<{width + 15}}{'whole run':^27}{'after reset':^29}",
        header,
        rule,
    ]
    for name in sorted(gates, key=lambda name: (list(GROUP_SIZES).index(gates[name][0]), name)):
        group, clock, gated, clock_window, gated_window = gates[name][:5]
        out.append(f"{name:<{width}}{group:<15}{clock:>9}{gated:>9}{share(gated, clock):>9}"
                   f"{clock_window:>11}{gated_window:>9}{share(gated_window, clock_window):>9}")
    out.append(rule)
    for group in GROUP_SIZES:
        members = [gate for gate in gates.values() if gate[0] == group]
        clock, gated, clock_window, gated_window = (sum(gate[i] for gate in members) for i in range(1, 5))
        label = f"{group} ({len(members)} gates)"
        out.append(f"{label:<{width + 15}}{clock:>9}{gated:>9}{share(gated, clock):>9}"
                   f"{clock_window:>11}{gated_window:>9}{share(gated_window, clock_window):>9}")

    text = "\n".join(line.rstrip() for line in out) + "\n"
    with open(args.table, "w") as table:
        table.write(text)
    print(text, end="")
    print(f"gate_share: table in {args.table}")


if __name__ == "__main__":
    main()
