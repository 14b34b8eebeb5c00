#!/usr/bin/env python3
# cal_tracker skew schedule document

import argparse
import os
import re
import subprocess
import sys
import textwrap


def fail(message):
    sys.exit(f"skew doc: {message}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def prefix_of(build):
    """The build folder as the checkout names it: build/ unless it lies elsewhere in the checkout"""
    named = os.path.relpath(os.path.abspath(build), ROOT)
    return named if not named.startswith("..") else "build"


def shown(path, build):
    """A path as the checkout names it: the build folder as build/, the rest from the checkout's root,
    whatever folder the build was given as; a file elsewhere fails"""
    for base, prefix in ((build, prefix_of(build)), (ROOT, "")):
        for form in (os.path.abspath, os.path.realpath):
            start, full = form(base), form(path)
            if full == start or full.startswith(start + os.sep):
                return os.path.join(prefix, os.path.relpath(full, start)) if prefix else os.path.relpath(full, start)
    fail(f"{path} is neither in the build folder {build} nor in the checkout {ROOT}")


def read_schedule(path):
    read_text(path)
    dump = "source [lindex $argv 0]\nforeach group $skew_schedule { puts [join $group \\t] }\n"
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=dump, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read the schedule in {path}: {result.stderr.strip()}")
    groups = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) != 6 or not re.fullmatch(r"-?\d+", fields[3]):
            fail(f"unparsed group in {path}: {line}")
        name, clock, pins, planned, status, reason = fields
        groups.append(dict(name=name, clock=clock, pins=pins.split(), planned=int(planned), status=status,
                           reason=reason))
    if not groups:
        fail(f"no groups in {path}")
    return groups


def read_limits(path):
    limits = dict(re.findall(r"^set (\w+_limit|plan_tolerance) (\d+)\s*$", read_text(path), re.M))
    needed = ["insertion_limit", "skew_limit", "offset_limit", "plan_tolerance", "port_register_limit"]
    missing = [name for name in needed if name not in limits]
    if missing:
        fail(f"no {', '.join(missing)} in {path}")
    return {name: int(value) for name, value in limits.items()}


def read_report(path):
    means = {}
    pins = []
    balanced = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != ["group", "clock", "pin", "planned", "arrival", "offset", "status"]:
        fail(f"{path} does not start with the report's header")
    for number, line in enumerate(lines[1:], 2):
        mean = re.fullmatch(r"mean\s+(\w+)\s+(\d+) unscheduled sinks\s+(-?[\d.]+)\s*", line)
        pin = re.fullmatch(r"(\w+)\s+(\w+)\s+(\S+)\s+(-?\d+)\s+(-?[\d.]+)\s+([+-][\d.]+)\s+(met|missed)", line)
        group = re.fullmatch(r"(\w+)\s+(\w+)\s+(.+?)\s+(-?\d+)\s+(\w+)", line)
        if mean:
            means[mean[1]] = dict(sinks=int(mean[2]), mean=float(mean[3]))
        elif pin:
            pins.append(dict(group=pin[1], clock=pin[2], pin=pin[3], planned=int(pin[4]), arrival=float(pin[5]),
                             offset=float(pin[6]), status=pin[7]))
        elif group:
            balanced.append(dict(group=group[1], clock=group[2], pins=group[3].split(), planned=int(group[4]),
                                 status=group[5]))
        elif line.strip():
            fail(f"unparsed line {number} of {path}: {line}")
    if not means or not pins:
        fail(f"{path} holds no clock means or no scheduled pins")
    return means, pins, balanced


def read_log(path):
    clocks = {}
    offsets = {}
    finished = False
    patterns = {
        "mean": r"(\w+), (\d+) registers, mean arrival (-?[\d.]+) ps, (-?[\d.]+) to (-?[\d.]+) ps",
        "insertion": r"(PASS|FAIL) (\w+) insertion (-?[\d.]+) ps, limit \d+ ps",
        "skew": r"(PASS|FAIL) (\w+) skew among unscheduled sinks (-?[\d.]+) ps, limit \d+ ps",
        "offset": r"(PASS|FAIL) \w+ (\S+) offset ([+-][\d.]+) ps, plan [+-]\d+ ps",
        "port": r"(PASS|FAIL) (\w+) (\d+) port registers within (-?[\d.]+) ps of the mean \((.*)\), limit \d+ ps",
    }
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if re.fullmatch(r"\d+ passed, \d+ failed", line):
            finished = True
            continue
        if not line.startswith("clock: "):
            continue
        text = line[len("clock: "):]
        for kind, pattern in patterns.items():
            match = re.fullmatch(pattern, text)
            if match:
                break
        else:
            fail(f"unparsed line {number} of {path}: {line}")
        if kind == "mean":
            clocks[match[1]] = dict(sinks=int(match[2]), mean=float(match[3]), earliest=float(match[4]),
                                    latest=float(match[5]), failed=[])
            continue
        if kind == "offset":
            offsets[match[2]] = float(match[3])
            continue
        figures = clocks.get(match[2])
        if figures is None:
            fail(f"line {number} of {path} comes before the mean arrival of {match[2]}")
        if kind == "port":
            figures.update(port_registers=int(match[3]), port_worst=float(match[4]))
        else:
            figures[kind] = float(match[3])
        if match[1] == "FAIL":
            figures["failed"].append("port registers" if kind == "port" else kind)
    if not finished:
        fail(f"{path} has no closing count, so the clock check did not finish")
    for clock, figures in clocks.items():
        missing = [key for key in ("insertion", "skew", "port_worst") if key not in figures]
        if missing:
            fail(f"{path} gives no {', '.join(missing)} for {clock}")
    return clocks, offsets


def paragraph(text):
    # Keep inline literals on one line
    text = re.sub(r"``.*?``", lambda literal: literal[0].replace(" ", "\0"), " ".join(text.split()))
    return textwrap.fill(text, 100, break_on_hyphens=False).replace("\0", " ") + "\n"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--check-script", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True, help="the build folder, named build/ in the page")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        fail("the run has no name")

    groups = read_schedule(arguments.schedule)
    print(f"skew doc: {len(groups)} groups in {arguments.schedule}")
    limits = read_limits(arguments.check_script)
    means, pins, balanced = read_report(arguments.report)
    print(f"skew doc: {len(pins)} scheduled pins and {len(means)} clocks in {arguments.report}")
    clocks, offsets = read_log(arguments.log)
    print(f"skew doc: {len(clocks)} clocks in {arguments.log}")

    # Check that the three files describe the same schedule and the same check
    by_name = {group["name"]: group for group in groups}
    for pin in pins:
        group = by_name.get(pin["group"])
        if group is None or group["planned"] != pin["planned"] or group["clock"] != pin["clock"]:
            fail(f"{pin['pin']} of {pin['group']} in {arguments.report} does not match {arguments.schedule}")
        if offsets.get(pin["pin"]) != pin["offset"]:
            fail(f"{pin['pin']} has another offset in {arguments.log} than in {arguments.report}")
    for entry in balanced:
        if entry["group"] not in by_name or by_name[entry["group"]]["planned"] != entry["planned"]:
            fail(f"{entry['group']} in {arguments.report} does not match {arguments.schedule}")
    for clock, mean in means.items():
        if clock not in clocks or clocks[clock]["mean"] != mean["mean"] or clocks[clock]["sinks"] != mean["sinks"]:
            fail(f"the mean arrival of {clock} differs between {arguments.report} and {arguments.log}")
    if set(offsets) != {pin["pin"] for pin in pins} or set(clocks) != set(means):
        fail(f"{arguments.log} and {arguments.report} list different pins or clocks")
    built = {group["name"] for group in groups if group["status"] == "built"}
    measured = {pin["group"] for pin in pins}
    if built != measured:
        fail(f"groups built but not measured, or measured but not built: {sorted(built ^ measured)}")

    run = arguments.run.strip()
    command = f'make skew_schedule_doc RUN="{run}"'
    if prefix_of(arguments.build) != "build":
        command += f" BUILD={prefix_of(arguments.build)}"
    tolerance = limits["plan_tolerance"]
    met = sum(pin["status"] == "met" for pin in pins)
    sources = ", ".join(shown(path, arguments.build) for path in (arguments.schedule, arguments.report))
    sources += " and " + shown(arguments.log, arguments.build)
    text = f""".. This file is generated by flow/skew_schedule_doc.py with
.. {command}
.. from {sources}.
.. Edit the schedule or the script and run the command again, not this file.

Skew schedule
=============

"""
    text += paragraph(f"""The SRAM paths of ``cal_tracker`` are closed with scheduled clock skew. Each group that
        the clock script builds hangs on a branch of its clock that splits off at the port ahead of the register
        tree, with delay stages and, as the leaf at each pin, the pin's own clock gate, sized so that its clock
        arrives early by the planned offset. The offsets are measured at the macro pins, behind the gates. A balanced group stays on the balanced tree. An offset is measured from the mean arrival at the registers of the same clock that
        are outside the schedule. The achieved figures are from run {run}, measured by ``make clock_check`` at the
        slow corner, midway between the early and the late arrival, on the final layout's parasitics. You
        regenerate this page with ``{command}`` after the clock check of a new run.""")

    text += "\nGroups\n------\n\n"
    rows = []
    for group in groups:
        patterns = ", ".join(f"``{pattern}``" for pattern in group["pins"])
        planned = f"{group['planned']:+d}" if group["status"] == "built" else f"{group['planned']}, balanced tree"
        rows.append([f"``{group['name']}``", f"``{group['clock']}``", patterns, planned, group["reason"]])
    text += table(["Group", "Clock", "Clock pins", "Planned offset (ps)", "Reason"], rows, [14, 10, 26, 12, 38])

    text += "\nOffsets\n-------\n\n"
    text += paragraph(f"""A scheduled offset must be at most {limits['offset_limit']} ps and within {tolerance} ps
        of its plan. In run {run}, {met} of {len(pins)} SRAM clock pins meet this.""")
    text += "\n"
    rows = []
    for pin in pins:
        from_plan = pin["offset"] - pin["planned"]
        rows.append([f"``{pin['pin']}``", f"``{pin['group']}``", f"{pin['planned']:+d}", f"{pin['arrival']:.1f}",
                     f"{pin['offset']:+.1f}", f"{from_plan:+.1f}", pin["status"]])
    text += table(["Clock pin", "Group", "Planned (ps)", "Arrival (ps)", "Offset (ps)", "From plan (ps)",
                   "Result"], rows, [36, 14, 10, 10, 10, 10, 10])

    text += "\nClock trees\n-----------\n\n"
    text += paragraph(f"""Insertion is the latest arrival at any sink of the clock, scheduled pins included, and
        must be at most {limits['insertion_limit']} ps. Skew among the sinks outside the schedule must be at most
        {limits['skew_limit']} ps, and every register on a port path must lie within
        {limits['port_register_limit']} ps of the mean arrival.""")
    text += "\n"
    rows = []
    for clock, figures in clocks.items():
        result = "met" if not figures["failed"] else "missed: " + ", ".join(figures["failed"])
        rows.append([f"``{clock}``", f"{figures['sinks']:,}", f"{figures['mean']:.1f}",
                     f"{figures['earliest']:.1f} to {figures['latest']:.1f}", f"{figures['insertion']:.1f}",
                     f"{figures['skew']:.1f}", f"{figures['port_worst']:.1f}, worst of {figures['port_registers']}",
                     result])
    text += table(["Clock", "Unscheduled sinks", "Mean arrival (ps)", "Sink arrivals (ps)", "Insertion (ps)",
                   "Skew (ps)", "Port registers from mean (ps)", "Result"], rows, [10, 10, 10, 14, 10, 10, 14, 12])

    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"skew doc: wrote {arguments.out}, {met} of {len(pins)} offsets within {tolerance} ps of plan")


main()
