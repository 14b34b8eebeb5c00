#!/usr/bin/env python3
"""Ring node unit test: stimulus generator and checker against model/ring.py."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import ring  # noqa: E402

SETTLE_CYCLES = 40
CORE_RESET_SHADOW = 80
STATUS_AGE_LIMIT = 12
READBACK_LIMIT = 6
CONFIG_LIMIT = 2
RESEND_LIMIT = 24

FOREIGN = 0x3C


class Stimulus:
    """Ring cycles of a test: ring reset, valid, data, core reset length, status step."""

    def __init__(self, seed):
        self.rows = []
        self.random = random.Random(seed)

    def cycle(self, valid=0, data=0, ring_reset=0, core_reset=0, status=0):
        self.rows.append((ring_reset, valid, data, core_reset, status))

    def idle(self, count=1):
        for _ in range(count):
            self.cycle()

    def ring_reset(self, count):
        for _ in range(count):
            self.cycle(ring_reset=1)

    def core_reset(self, core_cycles):
        self.cycle(core_reset=core_cycles)

    def status_step(self):
        self.cycle(status=1)

    def run(self, data):
        for byte in data:
            self.cycle(valid=1, data=byte)

    def packet(self, data, gap=None):
        self.run(data)
        self.idle(self.random.choice([1, 1, 2, 3]) if gap is None else gap)

    def read(self, register, gap=None):
        self.packet(ring.read_packet(register), gap)

    def write(self, register, value, gap=None):
        self.packet(ring.write_packet(register, value), gap)

    def write_file(self, path):
        with open(path, "w") as handle:
            for row in self.rows:
                handle.write("%x %x %02x %x %x\n" % row)


def random_word(stim):
    return stim.random.getrandbits(32)


def start(stim):
    stim.ring_reset(4)
    stim.idle(30)


def finish(stim):
    """Settle, then read every register and do one readback that must complete."""
    stim.idle(60)
    for register in list(range(0x00, 0x1A)) + [ring.REJECTED]:
        stim.read(register)
    stim.write(0x18, 0x2A)
    stim.idle(20)
    stim.read(0x19)
    for register in range(0x20, 0x30):
        stim.read(register)
    stim.idle(10)


def scenario_registers(stim):
    start(stim)
    for register in range(0x00, 0x32):
        stim.read(register)
    stim.read(0xFF)
    for register in range(0x01, 0x14):
        stim.write(register, random_word(stim))
    for register in range(0x01, 0x14):
        stim.read(register)
    for register in [0x00, 0x14, 0x15, 0x16, 0x17, 0x19, 0x1A, 0x1B, 0x1C, 0x1F, 0x20, 0x2F, 0x30, 0x80]:
        stim.write(register, random_word(stim))
    for command in [0x00, 0x03, 0x81, 0xFF]:
        stim.packet([ring.NODE_ADDRESS, command, 0x01, 1, 2, 3, 4, 0])
    for value in (0xFFFFFFFE, 0xFFFFFFFF, 0x00000002, 0x00000001):
        stim.write(0x13, value)
        stim.read(0x13)
    for _ in range(20):
        stim.packet([FOREIGN] + [stim.random.getrandbits(8) for _ in range(7)])
    stim.packet([FOREIGN, 0x02, 0x01, 9, 9, 9, 9, 0])
    stim.read(0x01)
    stim.packet(ring.write_packet(0x02, 0x11223344)[:5])
    stim.packet(ring.read_packet(0x01)[:5])
    stim.packet(ring.write_packet(0x02, 0x55667788)[:7])
    stim.read(0x02)
    stim.packet(ring.write_packet(0x03, 0x99AABBCC) + [0xDE, 0xAD, 0xBE])
    stim.read(0x03)
    stim.packet(ring.read_packet(0x03) + [0x01, 0x02])
    for _ in range(10):
        stim.write(0x04, random_word(stim), gap=1)
        stim.read(0x04, gap=1)
    stim.write(0x18, 0xFFFFFFC5)
    stim.idle(20)
    stim.read(0x18)
    finish(stim)


def scenario_readback(stim):
    start(stim)
    for register in range(0x20, 0x30):
        stim.read(register)
    for chain in [0, 1, 63, 17, 42]:
        stim.write(0x18, chain, gap=1)
        stim.read(0x19, gap=1)
        for register in range(0x20, 0x24):
            stim.read(register, gap=1)
        stim.idle(stim.random.randrange(0, 12))
        stim.read(0x19)
        stim.write(0x18, chain ^ 0x15, gap=1)
        stim.write(0x18, chain ^ 0x2A, gap=1)
        stim.idle(25)
        stim.read(0x19)
        stim.read(0x18)
        for register in range(0x20, 0x30):
            stim.read(register)
    finish(stim)


def scenario_status(stim):
    start(stim)
    for step in range(40):
        stim.status_step()
        stim.idle(stim.random.randrange(0, 15))
        stim.read((0x14, 0x15, 0x16, 0x17, ring.REJECTED)[step % 5], gap=1)
        if step % 5 == 0:
            for register in (0x14, 0x15, 0x16, 0x17, ring.REJECTED):
                stim.read(register, gap=1)
    finish(stim)


def scenario_core_reset(stim):
    start(stim)
    lengths = [1, 2, 3, 6, 10, 20, 60, 200]
    for length in lengths:
        stim.write(0x05, random_word(stim))
        stim.core_reset(length)
        stim.read(0x14, gap=1)
        stim.write(0x18, 3, gap=1)
        stim.write(0x06, random_word(stim), gap=1)
        stim.read(0x06)
        stim.idle(60)
        stim.read(0x15)
        stim.write(0x18, 7, gap=1)
        stim.idle(stim.random.randrange(0, 8))
        stim.core_reset(stim.random.choice(lengths))
        stim.idle(40)
        stim.read(0x19)
        stim.status_step()
        stim.idle(60)
    for _ in range(30):
        stim.core_reset(stim.random.choice(lengths))
        stim.idle(stim.random.randrange(0, 10))
        stim.write(stim.random.randrange(0x01, 0x14), random_word(stim))
        stim.idle(stim.random.randrange(0, 10))
        stim.read(0x16)
        stim.read(ring.REJECTED)
        stim.write(0x18, stim.random.randrange(64))
        stim.idle(stim.random.randrange(0, 30))
    finish(stim)


def scenario_ring_reset(stim):
    start(stim)
    stim.write(0x01, 0x12345678)
    stim.write(0x13, 0)
    stim.run(ring.write_packet(0x02, 0xCAFEF00D)[:4])
    stim.ring_reset(4)
    stim.read(0x01)
    stim.read(0x02)
    stim.read(0x13)
    stim.read(0x20)
    stim.write(0x18, 9, gap=1)
    stim.ring_reset(4)
    stim.read(0x19)
    stim.idle(20)
    stim.read(0x19)
    stim.run([0x11, 0x22, 0x33])
    stim.ring_reset(4)
    stim.packet(ring.read_packet(0x00)[2:])
    stim.read(0x00)
    stim.run([ring.NODE_ADDRESS, 0x02, 0x05])
    stim.ring_reset(5)
    stim.run(ring.write_packet(0x05, 0x0BADF00D)[1:])
    stim.idle(2)
    stim.read(0x05)
    for _ in range(12):
        stim.write(stim.random.randrange(0x01, 0x14), random_word(stim))
        stim.write(0x18, stim.random.randrange(64), gap=stim.random.randrange(1, 6))
        stim.ring_reset(stim.random.randrange(4, 8))
        stim.read(stim.random.choice([0x00, 0x01, 0x13, 0x19]), gap=1)
        stim.idle(stim.random.randrange(0, 20))
    finish(stim)


def scenario_readback_reset(stim):
    start(stim)
    for chain in [5, 6, 7, 8]:
        stim.write(0x18, chain)
        stim.ring_reset(4)
        stim.idle(stim.random.randrange(1, 4))
        stim.write(0x18, chain + 32)
        stim.idle(80)
        stim.read(0x19)
        stim.read(0x18)
        for register in range(0x20, 0x30):
            stim.read(register)
        stim.write(0x18, chain + 16)
        stim.core_reset(stim.random.choice([2, 6, 40]))
        stim.write(0x18, chain + 48)
        stim.idle(80)
        stim.read(0x19)
        for register in range(0x20, 0x30):
            stim.read(register)
    finish(stim)


def scenario_random(stim):
    start(stim)
    for _ in range(300):
        choice = stim.random.random()
        if choice < 0.30:
            stim.write(stim.random.randrange(0x01, 0x14), random_word(stim))
        elif choice < 0.55:
            stim.read(stim.random.randrange(0x00, 0x30))
        elif choice < 0.62:
            stim.write(0x18, stim.random.randrange(64))
        elif choice < 0.70:
            stim.packet([FOREIGN] + [stim.random.getrandbits(8) for _ in range(7)])
        elif choice < 0.75:
            stim.packet([stim.random.getrandbits(8) for _ in range(stim.random.randrange(1, 12))])
        elif choice < 0.85:
            stim.status_step()
        elif choice < 0.91:
            stim.core_reset(stim.random.choice([1, 3, 6, 30, 120]))
        elif choice < 0.95:
            stim.ring_reset(stim.random.randrange(4, 7))
        else:
            stim.idle(stim.random.randrange(1, 30))
    finish(stim)


SCENARIOS = {
    "registers": scenario_registers,
    "readback": scenario_readback,
    "status": scenario_status,
    "core_reset": scenario_core_reset,
    "ring_reset": scenario_ring_reset,
    "readback_reset": scenario_readback_reset,
    "random": scenario_random,
}


def record_word(chain, k):
    return (0x5A5A0000 ^ (chain * 0x01010101) ^ (k * 0x11111111)) & 0xFFFFFFFF


def parse_log(path):
    edges = []
    cfg_changes = []
    status_changes = []
    core_resets = []
    ready_rises = []
    for line in open(path):
        fields = line.split()
        if fields[0] == "S":
            values = [int(fields[1])] + [int(v, 16) if i in (4, 10, 14, 16) else int(v)
                                         for i, v in enumerate(fields[2:], start=2)]
            edges.append(values)
        elif fields[0] == "C":
            cfg_changes.append((int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "T":
            status_changes.append((int(fields[1]), ring.status_data(
                int(fields[2], 16), int(fields[3], 16), int(fields[4], 16), int(fields[5], 16))))
        elif fields[0] == "R":
            core_resets.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "U":
            ready_rises.append(int(fields[1]))
    return edges, cfg_changes, status_changes, core_resets, ready_rises


def check(log_path, corrupt=False, slow_filter=False):
    """Replay the log through the model and return a list of failures and the figures."""
    edges, cfg_changes, status_changes, core_resets, ready_rises = parse_log(log_path)
    rise_index = 0
    resend_from = None
    node = ring.RingNode()
    failures = []
    figures = {"bytes": 0, "replies": 0, "readback_cycles": 0, "config_cycles": 0, "status_age": 0,
               "completed": 0, "aborted": 0, "busy": 0, "not_ready": 0, "resend_cycles": 0}
    started = False
    corrupted = False
    expected = None
    config_changed = 0
    ring_reset_seen = 0
    ring_reset_cycles = []
    rb_accept = None
    core_reset_cycles = [cycle for cycle, _ in core_resets]
    pending_writes = []
    cfg_index = 0
    cfg_now = None

    for index, row in enumerate(edges):
        (cycle, rst, in_valid, in_data, core_up, cfg_done, status_done, status_ok,
         status_copy_valid, status_data, rb_done, rb_ok, rb_valid, rb_data, out_valid, out_data) = row

        # Compare the outputs of the previous edge
        if expected is not None and started:
            got = (out_valid, out_data)
            if corrupt and out_valid and figures["bytes"] >= 100 and not corrupted:
                expected = (expected[0], expected[1] ^ 0x01)
                corrupted = True
            figures["bytes"] += 1
            if got != expected:
                failures.append("edge %d: ring_out %d/%02x, model %d/%02x" % (
                    cycle, got[0], got[1], expected[0], expected[1]))
                if len(failures) > 10:
                    break

        # Follow the configuration copy
        while cfg_index < len(cfg_changes) and cfg_changes[cfg_index][0] <= cycle:
            cfg_now = cfg_changes[cfg_index][1]
            cfg_index += 1

        core = ring.CoreView(
            core_up=bool(core_up), cfg_done=bool(cfg_done), status_done=bool(status_done),
            status_ok=bool(status_ok), status_copy_valid=bool(status_copy_valid), status=status_data,
            rb_done=bool(rb_done), rb_ok=bool(rb_ok), rb_valid=bool(rb_valid), rb_data=rb_data)

        before = (list(node.config), node.rb_ready, node.rb_req)
        words_ready = node.rb_ready and node.words_loaded
        register = node.in_data
        loading = node.in_valid and node.position == 2 and node.addressed and node.is_read
        write_edge = node.in_valid and node.addressed and node.position == 7 and node.is_write
        before_status_byte = node.in_valid and node.addressed and node.position == 7
        rb_chain = node.rb_chain
        expected = node.step(rst, in_valid, in_data, core)
        if rst:
            started = True
            ring_reset_seen = cycle
            ring_reset_cycles.append(cycle)
            rb_accept = None

        # Check what a read takes against the core side
        if loading and not rst and node.read_status == 0:
            if 0x20 <= register <= 0x2F and words_ready:
                if node.word != record_word(rb_chain, register - 0x20):
                    failures.append("edge %d: word %02x is %08x, chain %d" % (
                        cycle, register, node.word, rb_chain))
            if ring.register_kind(register) == "status":
                age = status_age(status_changes, cycle, register, node.word)
                if age is None:
                    failures.append("edge %d: status %02x value %08x was never held" % (
                        cycle, register, node.word))
                else:
                    figures["status_age"] = max(figures["status_age"], age)
            figures["replies"] += 1

        # Time the readback and the configuration crossing
        if not before[2] and node.rb_req and not rst:
            rb_accept = cycle
        if rb_accept is not None and node.rb_ready and not before[1]:
            figures["readback_cycles"] = max(figures["readback_cycles"], cycle - rb_accept)
            figures["completed"] += 1
            rb_accept = None
        if rb_accept is not None and not node.rb_req and not node.rb_answered and not rst:
            figures["aborted"] += 1
            rb_accept = None
        if expected[0] and expected[1] in (ring.BUSY, ring.CORE_NOT_READY) and before_status_byte:
            figures["busy" if expected[1] == ring.BUSY else "not_ready"] += 1
        if node.config != before[0]:
            config_changed = cycle
            if write_edge and not rst:
                pending_writes.append((cycle, ring.pack_cfg(node.config)))

        # Time the resend after the core comes back
        while rise_index < len(ready_rises) and ready_rises[rise_index] <= cycle:
            if ready_rises[rise_index] > 10:
                resend_from = ready_rises[rise_index]
            rise_index += 1
        if resend_from is not None and started:
            if cfg_now == node.cfg_vector():
                figures["resend_cycles"] = max(figures["resend_cycles"], cycle - resend_from)
                resend_from = None
            elif node.config != before[0] or rst:
                resend_from = None

        # Hold the core copy to the ring registers once everything has settled
        quiet = (cycle - config_changed > SETTLE_CYCLES and cycle - ring_reset_seen > SETTLE_CYCLES
                 and all(cycle - c > CORE_RESET_SHADOW for c in core_reset_cycles if c <= cycle)
                 and started)
        if quiet and cfg_now != node.cfg_vector():
            failures.append("edge %d: core copy differs from the ring registers" % cycle)
            if len(failures) > 10:
                break

    # Time each isolated configuration write
    for write_cycle, vector in pending_writes:
        later = [c for c, _ in cfg_changes if c >= write_cycle]
        if any(write_cycle <= c <= write_cycle + 100 for c in core_reset_cycles + ring_reset_cycles):
            continue
        arrival = next((c for c, v in cfg_changes if c >= write_cycle and v == vector), None)
        if arrival is None:
            if later:
                continue
            failures.append("write at edge %d never reached the core copy" % write_cycle)
        else:
            figures["config_cycles"] = max(figures["config_cycles"], arrival - write_cycle)

    if figures["status_age"] > STATUS_AGE_LIMIT:
        failures.append("status snapshot %d cycles old" % figures["status_age"])
    if figures["readback_cycles"] > READBACK_LIMIT and not slow_filter:
        failures.append("readback took %d cycles" % figures["readback_cycles"])
    if figures["resend_cycles"] > RESEND_LIMIT:
        failures.append("resend took %d cycles" % figures["resend_cycles"])
    if figures["config_cycles"] > CONFIG_LIMIT:
        failures.append("configuration took %d cycles" % figures["config_cycles"])
    if node.rb_req or not node.rb_ready:
        failures.append("final readback did not complete")
    return failures, figures


def status_age(status_changes, cycle, register, value):
    """Return how long ago the status read was last current, or None if it never was."""
    history = [(0, ring.status_data(0, 0, 0))] + status_changes
    best = None
    for position, (changed, data) in enumerate(history):
        if changed > cycle:
            break
        if ring.status_field(data, register) != value:
            continue
        superseded = history[position + 1][0] if position + 1 < len(history) else cycle
        age = max(0, cycle - min(superseded, cycle))
        best = age if best is None else min(best, age)
    return best


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("scenario", choices=sorted(SCENARIOS))
    gen.add_argument("seed", type=int)
    gen.add_argument("output")
    chk = sub.add_parser("check")
    chk.add_argument("log")
    chk.add_argument("--corrupt", action="store_true")
    chk.add_argument("--slow-filter", action="store_true")
    args = parser.parse_args()

    if args.action == "gen":
        stim = Stimulus(args.seed)
        SCENARIOS[args.scenario](stim)
        stim.write_file(args.output)
        print("gen: %s seed %d, %d ring cycles" % (args.scenario, args.seed, len(stim.rows)))
        return 0

    failures, figures = check(args.log, args.corrupt, args.slow_filter)
    print("check: %d edges compared, %d reads, %d readbacks done, %d cut off, %d busy, %d not ready"
          % (figures["bytes"], figures["replies"], figures["completed"], figures["aborted"],
             figures["busy"], figures["not_ready"]))
    print("check: readback %d cycles, configuration %d cycles, resend %d cycles, status age %d cycles"
          % (figures["readback_cycles"], figures["config_cycles"], figures["resend_cycles"],
             figures["status_age"]))
    for failure in failures:
        print("check: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
