#!/usr/bin/env python3
"""Capture writer unit tests against the reference model."""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "capture", "cap_write")
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

from capture import CaptureError, CaptureModel, PortCycle, gray  # noqa: E402

SOURCES = [
    "tests/unit/capture/cap_write_tb.sv",
    "rtl/cap_write.sv",
    "rtl/cap_ram.sv",
    "rtl/cal_sync.sv",
    "rtl/cal_clock_gate.sv",
    "rtl/cal_gate_check.sv",
    "tb/cells/ICGx1_ASAP7_75t_R.sv",
    "tests/cells/ICG_strong_ASAP7_75t_L.sv",
    "tb/macros/fakeregfile_128x64.sv",
]

# name, seed, port cycles, release delay range in core cycles, aborts, resets
TESTS = [
    ("back_to_back", 1, 12000, (0, 100), 0, 0),
    ("drops", 2, 20000, (0, 400), 0, 0),
    ("full", 3, 20000, (900, 2500), 0, 0),
    ("aborts", 4, 30000, (0, 1500), 6, 0),
    ("resets", 5, 30000, (0, 1500), 3, 4),
    ("mixed", 6, 40000, (0, 2000), 4, 2),
    ("epoch", 7, 140000, (0, 300), 0, 0),
]


def visit_cycles(rng, stream, chain, time, density, length):
    """Append the cycles of one visit; the first cycle carries the strobe."""
    samples = 0
    first = True
    while samples < length:
        valid = rng.random() < density
        port = PortCycle(valid=valid, fb=rng.getrandbits(32), ref=rng.getrandbits(32))
        if first:
            port.visit = True
            port.chain = chain
            port.time = time
            first = False
        stream.append(port)
        samples += valid


def generate(rng, cycles, aborts, resets):
    """Random west traffic with the awkward cases mixed in."""
    stream = [PortCycle(reset=True, abort=True) for _ in range(4)]
    stream += [PortCycle(abort=True) for _ in range(4)]
    while len(stream) < cycles:
        chain = rng.randrange(64)
        time = rng.getrandbits(32)
        density = rng.choice([1.0, 1.0, 0.9, 0.5])
        kind = rng.random()
        start = len(stream)
        if kind < 0.55:
            visit_cycles(rng, stream, chain, time, density, 512)
        elif kind < 0.7:
            # Invalid somewhere up to the last sample, or just after it
            visit_cycles(rng, stream, chain, time, density, 512)
            at = rng.choice([start, len(stream) - 1, len(stream) - 1,
                             rng.randrange(start, len(stream)), len(stream)])
            while at >= len(stream):
                stream.append(PortCycle())
            stream[at].invalid = True
        elif kind < 0.85:
            # Cut short by the next strobe, possibly in the cycle of sample 511
            visit_cycles(rng, stream, chain, time, density, 512)
            if rng.random() < 0.4:
                del stream[len(stream) - 1:]
            else:
                del stream[rng.randrange(start + 1, len(stream)):]
            continue
        elif kind < 0.9:
            # Strobe with invalid in its own cycle
            visit_cycles(rng, stream, chain, time, density, 512)
            stream[start].invalid = True
        else:
            # Stray samples and invalid with no visit open
            for _ in range(rng.randrange(1, 40)):
                stream.append(PortCycle(valid=rng.random() < 0.5,
                                        fb=rng.getrandbits(32), ref=rng.getrandbits(32),
                                        invalid=rng.random() < 0.1))
        # Gap after the visit, often none
        for _ in range(rng.choice([0, 0, 0, 1, 2, rng.randrange(40)])):
            stream.append(PortCycle(valid=rng.random() < 0.3,
                                    fb=rng.getrandbits(32), ref=rng.getrandbits(32)))
    stream = stream[:cycles]

    # Overlay aborts and resets; the core side needs a few cycles to see them
    for _ in range(aborts):
        at = rng.randrange(20, cycles - 40)
        for n in range(at, at + rng.randrange(8, 30)):
            stream[n].abort = True
    for _ in range(resets):
        at = rng.randrange(20, cycles - 40)
        length = rng.randrange(2, 10)
        for n in range(at, at + length):
            stream[n].reset = True
        for n in range(at, at + length + rng.randrange(8, 20)):
            stream[n].abort = True
    return stream


def write_stimulus(path, stream):
    with open(path, "w") as out:
        for port in stream:
            flags = (port.reset << 4) | (port.abort << 3) | (port.valid << 2) \
                | (port.visit << 1) | int(port.invalid)
            word = (flags << 102) | ((port.chain & 0x3F) << 96) | ((port.time & 0xFFFFFFFF) << 64) \
                | ((port.fb & 0xFFFFFFFF) << 32) | (port.ref & 0xFFFFFFFF)
            out.write(f"{word:032x}\n")


def read_log(path):
    releases = {}
    commits = []
    visits = []
    dropped = None
    current = None
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[0] == "R":
                releases[int(fields[1])] = int(fields[2])
            elif fields[0] == "G":
                commits.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "V":
                current = {"desc": tuple(int(f) for f in fields[1:]), "fb": [], "ref": []}
                visits.append(current)
            elif fields[0] == "W":
                current["fb"].append(int(fields[1], 16))
                current["ref"].append(int(fields[2], 16))
            elif fields[0] == "A":
                visits.pop()
                current = None
            elif fields[0] == "D":
                dropped = int(fields[1])
    return releases, commits, visits, dropped


def check(stream, releases, commits, visits, dropped, bad):
    """Compare the bench's log with the model; return a list of faults."""
    faults = []
    release = 0
    for n, port in enumerate(stream):
        release = releases.get(n, release)
        port.release = release
    model = CaptureModel()
    counts = []
    try:
        for port in stream:
            model.step(port)
            counts.append(model.commit)
    except CaptureError as error:
        return [f"model: {error}"], model

    # Expected commit pointer after each edge: cleared one edge after a discarded
    # port cycle, else the commit count of two port cycles before
    expected = []
    value = 0
    for edge in range(2, len(stream)):
        port = stream[edge - 1]
        now = 0 if (port.abort or port.reset) else gray(counts[edge - 2])
        if now != value:
            value = now
            expected.append((edge, value))
    expected = [e for e in expected if e[0] < len(stream)]
    seen = [c for c in commits if c[0] < len(stream)]
    if bad:
        expected[len(expected) // 2] = (expected[len(expected) // 2][0] + 1,
                                        expected[len(expected) // 2][1])
    if seen != expected:
        for index, (got, want) in enumerate(zip(seen, expected)):
            if got != want:
                faults.append(f"commit {index}: rtl {got}, model {want}")
                break
        else:
            faults.append(f"{len(seen)} commits in rtl, {len(expected)} in model")

    # Each visit that the core read is the next committed visit of the model
    committed = model.committed()
    position = 0
    for index, visit in enumerate(visits):
        while position < len(committed) and committed[position].released_cycle is None \
                and committed[position].abandoned_cycle is not None \
                and not matches(visit, committed[position]):
            position += 1
        if position == len(committed):
            faults.append(f"visit {index} read by the core was never committed")
            break
        if not matches(visit, committed[position]):
            faults.append(f"visit {index}: rtl {visit['desc']}, model "
                          f"{describe(committed[position])}")
            break
        position += 1
    missing = [v for v in committed if v.released_cycle is not None]
    if len(visits) < len(missing):
        faults.append(f"{len(missing)} visits released in the model, {len(visits)} read")

    if dropped != model.dropped:
        faults.append(f"dropped count rtl {dropped}, model {model.dropped}")
    return faults, model


def describe(visit):
    return (visit.slot, visit.chain, visit.time, visit.epoch, visit.dropped)


def matches(logged, visit):
    return logged["desc"] == describe(visit) and logged["fb"] == visit.words("fb") \
        and logged["ref"] == visit.words("ref")


def build(rtl):
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "cap_write_tb", "-Mdir", os.path.join(BUILD, "obj")]
    sources = [os.path.join(ROOT, s) for s in SOURCES]
    if rtl:
        sources[SOURCES.index("rtl/cap_write.sv")] = os.path.abspath(rtl)
    command += sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        sys.exit("build failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="run the named test alone")
    parser.add_argument("--bad", action="store_true", help="corrupt one expected commit")
    parser.add_argument("--core-half", type=int, default=588,
                        help="half period of the core clock in ps: 588 at 850 MHz, 500 at 1,000 MHz")
    parser.add_argument("--rtl", help="a changed copy of rtl/cap_write.sv to build instead")
    parser.add_argument("--build", help="build folder (default build/capture/cap_write)")
    args = parser.parse_args()
    global BUILD
    if args.build:
        BUILD = os.path.abspath(args.build)

    print(f"building the bench, core half period {args.core_half} ps"
          + (f", {args.rtl} for rtl/cap_write.sv" if args.rtl else ""))
    build(args.rtl)
    passed = failed = 0
    for name, seed, cycles, delay_range, aborts, resets in TESTS:
        if args.only and name != args.only:
            continue
        rng = random.Random(seed)
        stream = generate(rng, cycles, aborts, resets)
        delays = [rng.randint(*delay_range) for _ in range(4096)]
        stimulus = os.path.join(BUILD, f"{name}.hex")
        delay_file = os.path.join(BUILD, f"{name}.delays")
        log = os.path.join(BUILD, f"{name}.log")
        write_stimulus(stimulus, stream)
        with open(delay_file, "w") as out:
            out.writelines(f"{d:08x}\n" for d in delays)
        run = subprocess.run([os.path.join(BUILD, "obj", "Vcap_write_tb"), f"+stimulus={stimulus}",
                              f"+delays={delay_file}", f"+log={log}", f"+cycles={cycles}",
                              f"+core_phase={rng.randrange(1176)}", f"+core_half={args.core_half}"],
                             cwd=ROOT, capture_output=True, text=True)
        if run.returncode != 0:
            print(f"FAIL {name}: simulation exited with {run.returncode}")
            print(run.stdout[-2000:])
            failed += 1
            continue
        releases, commits, visits, dropped = read_log(log)
        faults, model = check(stream, releases, commits, visits, dropped, args.bad)
        fates = {}
        for visit in model.visits:
            fates[visit.fate] = fates.get(visit.fate, 0) + 1
        summary = ", ".join(f"{k} {v}" for k, v in sorted(fates.items()))
        if faults:
            failed += 1
            print(f"FAIL {name}: {faults[0]}")
        else:
            passed += 1
            print(f"PASS {name}: {len(visits)} visits read; {summary}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
