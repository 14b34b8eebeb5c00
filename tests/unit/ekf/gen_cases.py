#!/usr/bin/env python3
"""Filter unit test cases: visit sequences with their expected results"""

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import filter as ekf  # noqa: E402
import fp32  # noqa: E402

MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
CASE_WORDS = 96
CHAINS = 64
# Chain state codes, which hold the valid bit: an invalid chain holds code 0, or code 3 after a rejection
# that followed an acquisition
STATE_CODE = {ekf.CONFIRMED: 1, ekf.SUSPECT: 2, ekf.ACQUIRED: 4, ekf.CHECKED: 5, ekf.YOUNG: 6, ekf.YOUNG_ONCE: 7}


def state_code(valid, state):
    if not valid:
        return 3 if state == ekf.YOUNG else 0
    return STATE_CODE[state]

# sequence paths, numbered as in the testbench's cycle table
PATHS = ["updates", "rejection", "second rejection", "acquired check passed", "acquired check rejected",
         "delay step, exempt", "gate off", "restart", "acquisition", "below the floor",
         "below the floor on a restart", "exempt rejection", "abort"]


def f32(value):
    return fp32.from_float(value)


def accumulators(rng, gain, phase, error, reference_power, carrier, noise, derivative_ratio=0.4):
    """Prompt, derivative, cross and powers of a chain with delay error e (filter chapter)."""
    a = gain * cmath.exp(1j * phase)
    er = reference_power
    ed = reference_power * (derivative_ratio + carrier ** 2)
    cross = 1j * carrier * er + rng.gauss(0, 0.02) * er
    cp = a * (er + error * cross.conjugate())
    cd = a * (cross + error * ed)
    scale = noise * math.sqrt(er)

    def jitter(value):
        return complex(value.real + rng.gauss(0, scale), value.imag + rng.gauss(0, scale))

    cp, cd = jitter(cp), jitter(cd)
    words = [cp.real, cp.imag, cd.real, cd.imag, cross.real, cross.imag, er, ed]
    return [int(round(w)) & MASK48 for w in words]


def random_config(rng, kind):
    config = dict(ekf.CONFIG_RESET)
    if kind == "tuned":
        config["r_prompt"] = f32(10 ** rng.uniform(-6, -2))
        config["r_delay"] = f32(10 ** rng.uniform(-5, -1))
        config["q_phase"] = f32(10 ** rng.uniform(-14, -9))
        config["apply_offset"] = rng.choice([0, 4096, rng.getrandbits(32)])
        config["var_floor"] = f32(10 ** rng.uniform(-14, -8))
    elif kind == "zero_noise":
        config["r_prompt"] = 0
        config["r_delay"] = 0
    elif kind == "no_acquisition":
        config["control"] = 0
    elif kind == "coarse_floor":
        config["var_floor"] = f32(1e-3)
    return config


def random_record(rng, converged=True):
    spread = 1e-4 if converged else 1e-1
    record = [f32(rng.uniform(0.5, 1.5)), f32(rng.uniform(-math.pi, math.pi)),
              f32(rng.uniform(-4, 4)), f32(rng.gauss(0, 1e-7))]
    variances = [spread * rng.uniform(0.1, 1), spread * rng.uniform(0.1, 1),
                 spread * rng.uniform(0.1, 1), 1e-16 * rng.uniform(0.1, 1)]
    p = {}
    for j in range(4):
        for k in range(j, 4):
            if j == k:
                p[(j, k)] = variances[j]
            else:
                rho = rng.uniform(-0.5, 0.5)
                p[(j, k)] = rho * math.sqrt(variances[j] * variances[k])
    for (j, k), word in ekf.P_WORD.items():
        record.append(f32(p[(j, k)]))
    record += [rng.getrandbits(32), rng.getrandbits(32)]
    return record


class Sequence:
    """Visit sequence with the engine's memory and valid bits, as the model sees them."""

    def __init__(self, rng, gate_off=False):
        self.rng = rng
        self.gate_off = gate_off
        self.memory = [[rng.getrandbits(32) for _ in range(16)] for _ in range(CHAINS)]
        self.valid = [False] * CHAINS
        self.chain_state = [None] * CHAINS
        self.rejected = 0
        self.truth = {}
        self.cases = []

    def visit(self, chain, time, epoch, accs, config, override=None, abort_at=0,
              readback=None, note=""):
        if override is not None:
            self.memory[chain] = list(override)
        record = list(self.memory[chain]) if self.valid[chain] else None
        chain_state = self.chain_state[chain]
        rb_chain, rb_cycle = readback if readback else (0, 0)
        rb_expect = list(self.memory[rb_chain])
        rb_valid = self.valid[rb_chain] and (not abort_at or rb_cycle + 5 < abort_at)
        descriptor = {"chain": chain, "time": time & MASK32, "epoch": epoch & MASK32}
        delay_int, delay_frac = ekf.delay_for_correlator(record, config)
        trace = {}
        if self.gate_off:
            config = dict(config)
            config["control"] |= 2
        if abort_at:
            result = {"record_words": None, "chain_valid_after": False, "correction": None,
                      "wrote_back": False, "rejected": False, "chain_state_after": None}
            self.valid = [False] * CHAINS
            self.chain_state = [None] * CHAINS
            path = "abort"
        else:
            result = ekf.process_visit(record, descriptor, accs, config, trace, chain_state)
            if result["wrote_back"]:
                self.memory[chain] = list(result["record_words"])
            self.valid[chain] = result["chain_valid_after"]
            self.chain_state[chain] = result["chain_state_after"]
            self.rejected += result["rejected"]
            path = path_of(trace, result, chain_state, config)
        self.cases.append(dict(chain=chain, descriptor=descriptor, accs=accs, config=config, record=record,
                               override=override, abort_at=abort_at, result=result,
                               delay=(delay_int, delay_frac), readback=readback,
                               rb_expect=rb_expect, rb_valid=rb_valid, note=note, path=path,
                               state_before=chain_state))
        return result

    def state(self, chain):
        return self.memory[chain] if self.valid[chain] else None


def path_of(trace, result, chain_state, config):
    """Sequence path that a visit takes, for the cycle table."""
    if trace["restart"]:
        if trace["low"]:
            return "below the floor on a restart"
        return "acquisition" if config["control"] & 1 else "restart"
    if trace["low"]:
        return "below the floor"
    if config["control"] & 2:
        return "gate off"
    if chain_state == ekf.ACQUIRED:
        return "acquired check rejected" if result["rejected"] else "acquired check passed"
    if result["rejected"] and trace["raised"]:
        return "exempt rejection"
    if result["rejected"]:
        return "rejection" if ekf.base_state(chain_state) in (ekf.CONFIRMED, ekf.CHECKED) else "second rejection"
    if trace["raised"] and fp32.less(ekf.C_PROMPT_LIMIT, trace["normalized"]):
        return "delay step, exempt"
    return "updates"


def encode(case):
    words = []
    config = case["config"]
    result = case["result"]
    descriptor = case["descriptor"]
    override = case["override"]
    words.append(1 if override is not None else 0)
    words += list(override) if override is not None else [0] * 16
    words += [descriptor["chain"], descriptor["time"], descriptor["epoch"], case["chain"] * 3 + 7]
    words += [w & MASK48 for w in case["accs"]]
    words += [config[name] & MASK32 for name in ekf.CONFIG_NAMES]
    words.append(case["abort_at"])
    readback = case["readback"]
    words += [1 if readback else 0, readback[0] if readback else 0, readback[1] if readback else 0]
    words.append(1 if case["rb_valid"] else 0)
    delay_int, delay_frac = case["delay"]
    words += [delay_int & 0xFF, delay_frac]
    words += [1 if result["wrote_back"] else 0, 1 if result["chain_valid_after"] else 0]
    correction = result["correction"]
    if correction is None:
        words += [0] * 5
    else:
        words += [1, correction["gain_i"], correction["gain_q"], correction["delay"], correction["time"]]
    record = result["record_words"] or [0] * 16
    words += list(record)
    words += case["rb_expect"]
    words.append(state_code(result["chain_valid_after"], result["chain_state_after"]) | (int(result["rejected"]) << 4))
    words.append(PATHS.index(case["path"]))
    assert len(words) <= CASE_WORDS, len(words)
    words += [0] * (CASE_WORDS - len(words))
    return words


def build(seed, gate_off=False):
    rng = random.Random(seed)
    sequence = Sequence(rng, gate_off)
    time = rng.getrandbits(32)
    epoch = rng.getrandbits(20)
    base = dict(ekf.CONFIG_RESET)

    def measure(chain, truth_delay_error=None, power=1e11, carrier=0.0, noise=1e-3, config=None, glitch=(1.0, 0.0)):
        config = config or base
        record = sequence.state(chain)
        gain, phase, delay = sequence.truth.setdefault(
            chain, (rng.uniform(0.3, 1.2), rng.uniform(-math.pi, math.pi), rng.uniform(-3, 3)))
        delay_int, delay_frac = ekf.delay_for_correlator(record, config)
        tau_c = delay_int + delay_frac / 65536.0
        error = delay - tau_c if truth_delay_error is None else truth_delay_error
        return accumulators(rng, gain * glitch[0], phase + glitch[1], error, power, carrier, noise)

    def expect(chain, accs, config, path, note, state=None):
        sequence.visit(chain, time, epoch, accs, config, note=note)
        assert gate_off or sequence.cases[-1]["path"] == path, (note, sequence.cases[-1]["path"])
        assert gate_off or state is None or sequence.chain_state[chain] == state, (note, sequence.chain_state[chain])
        step()

    def settle(chain, visits=4):
        for _ in range(visits):
            sequence.visit(chain, time, epoch, measure(chain), base, note="tracking")
            step()
        assert gate_off or sequence.cases[-1]["path"] == "updates", sequence.cases[-1]["path"]

    def step(dt=80000):
        nonlocal time, epoch
        time = (time + dt) & MASK32
        epoch = (epoch + max(1, dt >> 16)) & MASK32

    # first visits with acquisition, then tracking
    for chain in range(6):
        sequence.truth[chain] = (rng.uniform(0.3, 1.2), rng.uniform(-math.pi, math.pi), rng.uniform(-2, 2))
        sequence.visit(chain, time, epoch, measure(chain), base, note="first visit")
        step()
    for _ in range(4):
        for chain in range(6):
            sequence.visit(chain, time, epoch, measure(chain, carrier=0.3 if chain == 5 else 0.0),
                           base, note="tracking")
            step()

    # first visit 90 degrees from the initial phase
    sequence.truth[10] = (0.8, math.pi / 2, 0.2)
    sequence.visit(10, time, epoch, measure(10), base, note="acquisition at 90 degrees")
    step()
    sequence.visit(10, time, epoch, measure(10), base, note="after acquisition")
    step()

    # restart without acquisition
    config = random_config(rng, "no_acquisition")
    sequence.truth[11] = (0.9, 0.3, 0.1)
    sequence.visit(11, time, epoch, measure(11, config=config), config, note="restart, acquisition off")
    step()

    # ordinary visits with random records and tuned configurations, half of them with the gate off
    for index in range(24):
        chain = 20 + index % 8
        config = random_config(rng, "tuned")
        if index % 2:
            config["control"] |= 2
        if not sequence.valid[chain]:
            sequence.visit(chain, time, epoch, measure(chain, config=config), config, note="first visit")
            step()
        override = random_record(rng, converged=index % 3 != 0)
        override[ekf.LAST_EPOCH] = (epoch - rng.randrange(0, 1 << 14)) & MASK32
        override[ekf.LAST_TIME] = (time - rng.choice([80000, 5120000, rng.getrandbits(32)])) & MASK32
        sequence.visit(chain, time, epoch, measure(chain, truth_delay_error=rng.gauss(0, 0.05),
                                                   carrier=rng.choice([0.0, 0.2, 0.5]), config=config),
                       config, override=override, note="random record")
        step(rng.randrange(1000, 200000))

    # interval across the 2^32 wrap and at large times
    chain = 30
    sequence.visit(chain, time, epoch, measure(chain), base, note="first visit")
    override = list(sequence.memory[chain])
    override[ekf.LAST_TIME] = 0xFFFFF000
    override[ekf.LAST_EPOCH] = epoch
    sequence.visit(chain, 0x00000F00, epoch, measure(chain), base, override=override, note="time wrap")
    override = list(sequence.memory[chain])
    override[ekf.LAST_TIME] = 0xC0000000
    sequence.visit(chain, 0xF0000123, epoch, measure(chain), base, override=override, note="large times")
    step()

    # record older than 2^31 sample periods restarts
    override = list(sequence.memory[chain])
    override[ekf.LAST_EPOCH] = (epoch - (1 << 15)) & MASK32
    sequence.visit(chain, time, epoch, measure(chain), base, override=override, note="old record")
    step()

    # long drift, phase wraps in the prediction
    override = list(sequence.memory[chain])
    override[ekf.DRIFT] = f32(3.1e-3)
    override[ekf.LAST_TIME] = (time - 1000000) & MASK32
    override[ekf.LAST_EPOCH] = epoch
    sequence.visit(chain, time, epoch, measure(chain), base, override=override, note="long drift")
    step()

    # power below the floor, tracked and on a restart
    chain = 31
    sequence.visit(chain, time, epoch, measure(chain), base, note="first visit")
    step()
    sequence.visit(chain, time, epoch, [0] * 8, base, note="zero reference")
    step()
    sequence.visit(chain, time, epoch, measure(chain, power=5e5), base, note="reference below the floor")
    step()
    sequence.visit(chain, time, epoch, measure(chain), base, note="recovers")
    step()
    sequence.visit(40, time, epoch, [0] * 8, base, note="zero reference on a first visit")
    step()

    # delay beyond the clamp
    chain = 32
    sequence.visit(chain, time, epoch, measure(chain), base, note="first visit")
    step()
    for delay in (100.0, -77.25, 31.99, -32.5):
        override = list(sequence.memory[chain])
        override[ekf.DELAY] = f32(delay)
        override[ekf.LAST_EPOCH] = epoch
        sequence.visit(chain, time, epoch, measure(chain, truth_delay_error=0.0), base,
                       override=override, note="delay %g" % delay)
        step()

    # zero measurement noise and coarse variance floor
    chain = 33
    sequence.visit(chain, time, epoch, measure(chain), base, note="first visit")
    step()
    config = random_config(rng, "zero_noise")
    for _ in range(3):
        sequence.visit(chain, time, epoch, measure(chain, noise=0.0), config, note="zero noise")
        step()
    config = random_config(rng, "coarse_floor")
    for _ in range(2):
        sequence.visit(chain, time, epoch, measure(chain), config, note="coarse variance floor")
        step()

    # variance made negative by rounding
    override = list(sequence.memory[chain])
    override[ekf.LAST_EPOCH] = epoch
    override[ekf.LAST_TIME] = time
    override[ekf.P_WORD[(0, 0)]] = f32(1e-12)
    override[ekf.P_WORD[(0, 1)]] = f32(9.999e-13)
    override[ekf.P_WORD[(1, 1)]] = f32(1e-12)
    config = dict(base)
    config["r_prompt"] = f32(1e-20)
    config["var_floor"] = f32(2e-12)
    sequence.visit(chain, time, epoch, measure(chain), config, override=override, note="variance floor")
    step()

    # non-finite results keep the old record and clear the valid bit
    chain = 34
    sequence.visit(chain, time, epoch, measure(chain), base, note="first visit")
    step()
    override = list(sequence.memory[chain])
    override[ekf.GAIN] = 0
    override[ekf.LAST_EPOCH] = epoch
    sequence.visit(chain, time, epoch, [0] * 8, base, override=override, note="zero gain")
    step()
    sequence.visit(chain, time, epoch, measure(chain), base, note="restarts")
    step()
    override = list(sequence.memory[chain])
    override[ekf.P_WORD[(2, 2)]] = 0x7F800000
    sequence.visit(chain, time, epoch, measure(chain), base, override=override, note="infinite variance")
    step()
    sequence.visit(41, time, epoch, [0, 0, 5, 5, 0, 0, 1 << 40, 1 << 40], base,
                   note="acquisition of a zero prompt")
    step()

    # bad visits on a confirmed chain, alone and two in a row
    bad = (2.0, math.pi / 3)
    chain = 42
    expect(chain, measure(chain), base, "acquisition", "first visit")
    expect(chain, measure(chain), base, "acquired check passed", "after acquisition", ekf.CHECKED)
    settle(chain)
    expect(chain, measure(chain, glitch=bad), base, "rejection", "bad visit on a confirmed chain")
    expect(chain, measure(chain), base, "updates", "good visit on a suspect chain")
    expect(chain, measure(chain, glitch=bad), base, "rejection", "bad visit")
    expect(chain, measure(chain, glitch=(1.0, math.pi / 2)), base, "second rejection", "second bad visit in a row")
    expect(chain, measure(chain), base, "acquisition", "restart after two rejections", ekf.ACQUIRED)

    # bad visit right after an acquisition, and a bad first visit: the rejection clears the valid bit
    # and leaves the chain young, so the next acquisition is followed as a young chain, which two
    # settled visits in a row confirm
    chain = 43
    expect(chain, measure(chain), base, "acquisition", "first visit", ekf.ACQUIRED)
    expect(chain, measure(chain, glitch=bad), base, "acquired check rejected", "bad visit after acquisition", ekf.YOUNG)
    expect(chain, measure(chain), base, "acquisition", "restart", ekf.YOUNG)
    expect(chain, measure(chain), base, "updates", "after acquisition", ekf.YOUNG_ONCE)
    expect(chain, measure(chain), base, "updates", "second settled visit", ekf.CONFIRMED)
    chain = 44
    expect(chain, measure(chain, glitch=bad), base, "acquisition", "bad first visit")
    expect(chain, measure(chain), base, "acquired check rejected", "good visit after a bad acquisition", ekf.YOUNG)
    expect(chain, measure(chain), base, "acquisition", "restart", ekf.YOUNG)
    expect(chain, measure(chain), base, "updates", "after acquisition")

    # visits below the floor keep a suspect or acquired chain's state
    chain = 45
    expect(chain, measure(chain), base, "acquisition", "first visit")
    expect(chain, measure(chain), base, "acquired check passed", "after acquisition")
    settle(chain)
    expect(chain, measure(chain, glitch=bad), base, "rejection", "bad visit")
    expect(chain, [0] * 8, base, "below the floor", "zero reference on a suspect chain")
    expect(chain, measure(chain, glitch=bad), base, "second rejection", "bad visit after the floor")
    chain = 46
    expect(chain, measure(chain), base, "acquisition", "first visit")
    expect(chain, [0] * 8, base, "below the floor", "zero reference on an acquired chain")
    expect(chain, measure(chain, glitch=bad), base, "acquired check rejected", "bad visit after the floor")

    # gate off: a bad visit is applied as in release 1.1
    chain = 47
    ungated = dict(base)
    ungated["control"] = 3
    expect(chain, measure(chain), base, "acquisition", "first visit")
    expect(chain, measure(chain), base, "acquired check passed", "after acquisition")
    settle(chain)
    expect(chain, measure(chain, glitch=bad), base, "rejection", "bad visit, gate on")
    expect(chain, measure(chain, glitch=bad), ungated, "gate off", "bad visit, gate off")

    # restart without acquisition leaves the chain young, and two settled visits in a row confirm it
    chain = 48
    no_acquisition = dict(base)
    no_acquisition["control"] = 0
    sequence.truth[chain] = (0.7, 0.2, 0.1)
    expect(chain, measure(chain), no_acquisition, "restart", "restart, acquisition off", ekf.YOUNG)
    expect(chain, measure(chain), no_acquisition, "updates", "young, settled", ekf.YOUNG_ONCE)
    expect(chain, measure(chain), no_acquisition, "updates", "young, settled again", ekf.CONFIRMED)
    expect(chain, measure(chain), no_acquisition, "updates", "after the young chain", ekf.CONFIRMED)

    # a young chain far from init_phase stays young while it is outside the prompt test
    chain = 51
    sequence.truth[chain] = (0.9, 1.2, 0.0)
    expect(chain, measure(chain), no_acquisition, "restart", "restart, acquisition off", ekf.YOUNG)
    expect(chain, measure(chain), no_acquisition, "updates", "young, outside the prompt test", ekf.YOUNG)

    # delay step on an off-centre carrier: raised delay variance, exempt from the gate
    chain = 49
    sequence.truth[chain] = (rng.uniform(0.3, 1.2), rng.uniform(-math.pi, math.pi), rng.uniform(-0.5, 0.5))
    expect(chain, measure(chain, carrier=0.5), base, "acquisition", "first visit")
    for _ in range(16):
        sequence.visit(chain, time, epoch, measure(chain, carrier=0.5), base, note="tracking")
        step()
        if sequence.chain_state[chain] == ekf.CONFIRMED:
            break
    assert gate_off or sequence.chain_state[chain] == ekf.CONFIRMED, sequence.chain_state[chain]
    expect(chain, measure(chain, truth_delay_error=0.4, carrier=0.5, glitch=(1.2, 0.0)), base, "delay step, exempt",
           "delay step with a gain change")

    # a glitch that turns the phase also raises the delay variance, and the check rejects it
    chain = 50
    sequence.truth[chain] = (rng.uniform(0.3, 1.2), rng.uniform(-math.pi, math.pi), rng.uniform(-0.5, 0.5))
    expect(chain, measure(chain, carrier=0.5), base, "acquisition", "first visit")
    for _ in range(16):
        sequence.visit(chain, time, epoch, measure(chain, carrier=0.5), base, note="tracking")
        step()
        if sequence.chain_state[chain] == ekf.CONFIRMED:
            break
    assert gate_off or sequence.chain_state[chain] == ekf.CONFIRMED, sequence.chain_state[chain]
    expect(chain, measure(chain, carrier=0.5, glitch=(1.0, math.pi / 2)), base, "exempt rejection",
           "phase glitch with a raised delay variance")

    # readback during a visit and abort in each phase
    for abort_at in (0, 2, 3, 200, 560, 700):
        chain = rng.choice([0, 1, 2, 3])
        other = rng.choice([c for c in range(6) if c != chain])
        cycles = [c for c in (0, 1, 5, 300, 540) if not abort_at or abs(c - abort_at) > 8]
        sequence.visit(chain, time, epoch, measure(chain), base, abort_at=abort_at,
                       readback=(other, rng.choice(cycles)),
                       note="abort at %d" % abort_at if abort_at else "readback")
        step()
    for chain in range(6):
        sequence.visit(chain, time, epoch, measure(chain), base, note="after abort")
        step()
    return sequence


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gate-off", action="store_true", help="set bit 1 of control in every visit")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "ekf", "visits.hex"))
    arguments = parser.parse_args()
    sequence = build(arguments.seed, arguments.gate_off)
    with open(arguments.out, "w") as handle:
        handle.write("%016x\n" % len(sequence.cases))
        for case in sequence.cases:
            for word in encode(case):
                handle.write("%016x\n" % word)
    notes = os.path.splitext(arguments.out)[0] + ".txt"
    with open(notes, "w") as handle:
        for index, case in enumerate(sequence.cases):
            result = case["result"]
            handle.write("%3d chain %2d %-36s %-28s wrote %d valid %d correction %d\n" % (
                index, case["chain"], case["note"], case["path"], result["wrote_back"], result["chain_valid_after"],
                result["correction"] is not None))
    print("wrote %d visits to %s" % (len(sequence.cases), arguments.out))


if __name__ == "__main__":
    main()
