#!/usr/bin/env python3
"""Bench cases against those of release 1.1"""

import argparse
import contextlib
import io
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as cases  # noqa: E402
import ring  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FILES = ("run.hex", "visits.hex", "expect.hex", "resets.hex", "ring.hex", "table.hex")
RECORD_WORDS = {"visits.hex": cases.VISIT_WORDS, "expect.hex": cases.EXPECT_WORDS,
                "resets.hex": cases.RESET_WORDS, "ring.hex": cases.PACKET_WORDS}


def words_of(text):
    return [int(line, 16) for line in text.splitlines() if line and not line.startswith("//")]


def release_words(revision, run, name):
    path = "tests/cases/%s/%s" % (run, name)
    text = subprocess.run(["git", "-C", ROOT, "show", "%s:%s" % (revision, path)], check=True,
                          capture_output=True, text=True).stdout
    return words_of(text)


def release_runs(revision):
    listing = subprocess.run(["git", "-C", ROOT, "ls-tree", "--name-only", "%s:tests/cases" % revision],
                             check=True, capture_output=True, text=True).stdout.split()
    files = subprocess.run(["git", "-C", ROOT, "ls-tree", "-r", "--name-only", revision, "tests/cases"],
                           check=True, capture_output=True, text=True).stdout.split()
    return [run for run in listing if "tests/cases/%s/run.hex" % run in files]


def folder_words(folder, run, name):
    with open(os.path.join(folder, run, name)) as handle:
        return words_of(handle.read())


def build(run, model_class):
    """Generate one run into a scratch folder and keep its case, without printing."""
    cases.MODEL = model_class
    cases.BUILT.clear()
    folder = tempfile.mkdtemp(prefix="cases_")
    with contextlib.redirect_stdout(io.StringIO()):
        cases.RUNS[run](folder)
    cases.MODEL = cases.top.CalTrackerModel
    return folder, cases.BUILT[-1]


def records(words, size):
    return [words[k:k + size] for k in range(0, len(words), size)]


def describe_word(record):
    if record[cases.E_CLASS] == cases.CLASS_NONE:
        return "no correction"
    return "%04x %04x %04x" % (record[cases.E_GAIN_I], record[cases.E_GAIN_Q], record[cases.E_DELAY])


def register_of(packet):
    return packet[cases.P_BYTES + 2] if packet[cases.P_BYTES] == ring.NODE_ADDRESS else None


class Comparison:
    """Differences of one run, each with its cause, and those that nothing explains."""

    def __init__(self, run):
        self.run = run
        self.explained = []
        self.unexplained = []

    def note(self, where, cause, detail=""):
        self.explained.append("%s %s: %s%s" % (self.run, where, cause, " (%s)" % detail if detail else ""))

    def fail(self, where, detail):
        self.unexplained.append("%s %s: %s" % (self.run, where, detail))


def visit_cause(case, index):
    """Why the gate changes the outcome of a visit, or None."""
    visit = case.visits[index]
    if visit.rejected:
        state = visit.state_before[2] if visit.state_before else None
        return "rejected by the gate, chain %s" % state
    for earlier in range(index - 1, -1, -1):
        other = case.visits[earlier]
        if other.chain == visit.chain and other.rejected:
            if visit.state_before and not visit.state_before[0]:
                return "restarts, because the rejection of visit %d cleared the valid bit" % earlier
            return "predicts from the record that the rejection of visit %d kept" % earlier
    return None


def rejected_before(case, packet_index):
    count = case.packet_visits[packet_index]
    return [k for k in range(count) if case.visits[k].rejected]


def compare_run(run, gated, revision):
    """Explain each difference between the gated cases of a run and those of the release."""
    comparison = Comparison(run)
    folder, case = gated
    for name in FILES:
        old = release_words(revision, run, name)
        new = folder_words(folder, run, name)
        if old == new:
            continue
        if name == "run.hex":
            compare_header(comparison, old, new)
        elif name == "expect.hex":
            compare_expect(comparison, case, old, new)
        elif name == "ring.hex":
            compare_ring(comparison, case, old, new)
        else:
            size = RECORD_WORDS.get(name, 1)
            for index, (before, after) in enumerate(zip(records(old, size), records(new, size))):
                if before != after:
                    comparison.fail("%s record %d" % (name, index), "changed, and the gate changes no stimulus")
            if len(old) != len(new):
                comparison.fail(name, "%d words against %d" % (len(new), len(old)))
    return comparison


def compare_header(comparison, old, new):
    for index, (before, after) in enumerate(zip(old, new)):
        if before == after:
            continue
        if index == cases.RUN_RING_PACKETS:
            comparison.note("run.hex ring packets", "packets added at the end", "%d to %d" % (before, after))
        elif index == cases.RUN_WATCHDOG_US and new[cases.RUN_RING_PACKETS] != old[cases.RUN_RING_PACKETS]:
            comparison.note("run.hex watchdog", "longer stimulus of the added packets", "%d to %d us" % (before, after))
        else:
            comparison.fail("run.hex word %d" % index, "%08x to %08x" % (before, after))


def compare_expect(comparison, case, old, new):
    for index, (before, after) in enumerate(zip(records(old, cases.EXPECT_WORDS), records(new, cases.EXPECT_WORDS))):
        if before == after:
            continue
        where = "visit %d (chain %d)" % (index, case.visits[index].chain)
        cause = visit_cause(case, index)
        change = "%s, was %s" % (describe_word(after), describe_word(before))
        if cause is None:
            comparison.fail(where, "correction changed with no action of the gate: " + change)
        else:
            comparison.note(where, cause, change)
    if len(old) != len(new):
        comparison.fail("expect.hex", "%d visits against %d" % (len(new) // cases.EXPECT_WORDS,
                                                                len(old) // cases.EXPECT_WORDS))


def compare_ring(comparison, case, old, new):
    old_packets = records(old, cases.PACKET_WORDS)
    new_packets = records(new, cases.PACKET_WORDS)
    for index, (before, after) in enumerate(zip(old_packets, new_packets)):
        if before == after:
            continue
        where = "packet %d (register %s)" % (index, "%02x" % register_of(after) if register_of(after) is not None
                                              else "none")
        fields = [k for k in range(cases.PACKET_WORDS) if before[k] != after[k]]
        rejections = rejected_before(case, index)
        register = register_of(after)
        if fields == [cases.P_ARG] and after[cases.P_ANCHOR] == cases.RING_AFTER_WORDS and rejections:
            comparison.note(where, "waits for %d corrections where %d were due before, after rejected visits %s" % (
                after[cases.P_ARG], before[cases.P_ARG], ", ".join(map(str, rejections))))
        elif register == 0x13 and all(cases.P_EXPECT <= k < cases.P_MODE for k in fields) and all(
                (before[k] ^ after[k]) == 0x02 and k == cases.P_EXPECT + 6 for k in fields):
            comparison.note(where, "control keeps bit 1", "read %02x, was %02x" % (
                after[cases.P_EXPECT + 6] & 0xFF, before[cases.P_EXPECT + 6] & 0xFF))
        elif all(cases.P_EXPECT <= k for k in fields) and rejections:
            comparison.note(where, "status after rejected visits %s" % ", ".join(map(str, rejections)))
        else:
            comparison.fail(where, "fields %s changed" % fields)
    for index in range(len(old_packets), len(new_packets)):
        packet = new_packets[index]
        register = register_of(packet)
        command = {ring.READ: "read", ring.WRITE: "write"}.get(packet[cases.P_BYTES + 1], "run")
        if register in (ring.REJECTED, 0x13):
            comparison.note("packet %d" % index, "added %s of register %02x" % (command, register))
        else:
            comparison.fail("packet %d" % index, "added %s of register %s" % (command, register))
    if len(new_packets) < len(old_packets):
        comparison.fail("ring.hex", "%d packets lost" % (len(old_packets) - len(new_packets)))


def compare_gate_off(run, ungated, revision):
    """With bit 1 of control forced, every correction and stimulus of the release comes back."""
    comparison = Comparison(run)
    folder, case = ungated
    for name in FILES:
        old = release_words(revision, run, name)
        new = folder_words(folder, run, name)
        if old == new:
            continue
        if name == "ring.hex":
            compare_ring(comparison, case, old, new)
        elif name == "run.hex":
            compare_header(comparison, old, new)
        else:
            comparison.fail(name, "differs from the release with the gate off")
    return comparison


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="regenerated case folder")
    parser.add_argument("--release", default="HEAD", help="revision that holds the cases of release 1.1")
    arguments = parser.parse_args()
    failures = []
    total = 0

    for run in release_runs(arguments.release):
        print("run %s" % run)

        # gate off: the release bit for bit
        ungated = build(run, cases.GateOffModel)
        result = compare_gate_off(run, ungated, arguments.release)
        corrections = sum(1 for record in records(folder_words(ungated[0], run, "expect.hex"), cases.EXPECT_WORDS)
                          if record[cases.E_CLASS] != cases.CLASS_NONE)
        print("  gate off: %d corrections and every stimulus as in the release, %d ring differences" % (
            corrections, len(result.explained)))
        for line in result.explained:
            print("    " + line)
        failures += result.unexplained

        # gate on: the cases in the folder, each difference explained
        gated = build(run, cases.top.CalTrackerModel)
        for name in FILES:
            if folder_words(gated[0], run, name) != folder_words(arguments.cases, run, name):
                failures.append("%s %s: the case folder is not what the generator gives now" % (run, name))
        result = compare_run(run, (arguments.cases, gated[1]), arguments.release)
        total += len(result.explained)
        print("  gate on: %d differences from the release" % len(result.explained))
        for line in result.explained:
            print("    " + line)
        failures += result.unexplained

    for line in failures:
        print("UNEXPLAINED " + line)
    print("%d differences explained, %d unexplained" % (total, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
