#!/usr/bin/env python3
"""Closed-loop checks of the filter model with the correlator model"""

import math
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import corr  # noqa: E402
import filter as ekf  # noqa: E402
import fp32  # noqa: E402

SAMPLES = 512
DWELL = 80000


class Chain:
    """A transmit chain seen through the feedback receiver, with band-limited reference."""

    def __init__(self, seed, gain, phase, delay, drift=0.0, centre=0.0, width=0.2):
        self.rng = np.random.default_rng(seed)
        self.gain, self.phase, self.delay, self.drift = gain, phase, delay, drift
        self.centre, self.width = centre, width

    def capture(self, time):
        length = 4096
        frequency = np.fft.fftfreq(length)
        band = np.abs(frequency - self.centre) < self.width / 2
        spectrum = np.zeros(length, complex)
        spectrum[band] = self.rng.normal(size=band.sum()) + 1j * self.rng.normal(size=band.sum())
        scale = 8000 / np.sqrt(np.mean(np.abs(np.fft.ifft(spectrum)) ** 2))
        reference = np.fft.ifft(spectrum) * scale
        response = self.gain * np.exp(1j * (self.phase + self.drift * time))
        feedback = np.fft.ifft(spectrum * np.exp(-2j * np.pi * frequency * self.delay)) * scale * response
        start = 1000

        def quantize(values):
            return [(int(round(v.real)), int(round(v.imag))) for v in values[start:start + SAMPLES]]

        return quantize(feedback), quantize(reference)


def run(chain, visits, config=None, record=None, start_time=0, chain_state=None):
    config = config or dict(ekf.CONFIG_RESET)
    time = start_time
    history = []
    for _ in range(visits):
        delay_int, delay_frac = ekf.delay_for_correlator(record, config)
        feedback, reference = chain.capture(time)
        accumulators = corr.correlate(feedback, reference, delay_int, delay_frac)
        result = ekf.process_visit(record, {"chain": 0, "time": time & 0xFFFFFFFF, "epoch": time >> 16},
                                   accumulators, config, chain_state=chain_state)
        if result["wrote_back"]:
            record = result["record_words"]
        elif not result["chain_valid_after"]:
            record = None
        chain_state = result["chain_state_after"]
        state = [fp32.to_float(w) for w in record[:4]] if record else None
        history.append((time, state, result["correction"]))
        time += DWELL
    return record, history, chain_state


def visit_series(chain, plan, config=None, seed=0):
    """Visits at the dwell interval; plan holds, for each slot, None (no visit), 'good', a glitch (scale, angle)
    of that visit alone, or ('step', scale, angle) that changes the chain from that visit on.

    Each slot's capture comes from its own seed, so that two plans see the same signal in the same slot.
    Returns the correction error of each slot (None when no correction was sent) and the paths taken.
    """
    config = config or dict(ekf.CONFIG_RESET)
    record, chain_state = None, None
    errors, outcomes = [], []
    for slot, entry in enumerate(plan):
        time = slot * DWELL
        if entry is None:
            errors.append(None)
            outcomes.append("missed")
            continue
        if entry[0] == "step":
            chain.gain, chain.phase = chain.gain * entry[1], chain.phase + entry[2]
            entry = "good"
        gain, phase = chain.gain, chain.phase
        if entry != "good":
            chain.gain, chain.phase = gain * entry[0], phase + entry[1]
        chain.rng = np.random.default_rng([seed, slot])
        feedback, reference = chain.capture(time)
        chain.gain, chain.phase = gain, phase
        delay_int, delay_frac = ekf.delay_for_correlator(record, config)
        accumulators = corr.correlate(feedback, reference, delay_int, delay_frac)
        result = ekf.process_visit(record, {"chain": 0, "time": time, "epoch": time >> 16}, accumulators, config,
                                   chain_state=chain_state)
        if result["wrote_back"]:
            record = result["record_words"]
        elif not result["chain_valid_after"]:
            record = None
        chain_state = result["chain_state_after"]
        outcomes.append("rejected" if result["rejected"] else "sent")
        errors.append(correction_error(chain, result["correction"], time, config))
    return errors, outcomes


def correction_error(chain, correction, time, config):
    """Relative error of a correction word against the chain's response at the apply time."""
    if correction is None:
        return None
    gain_i = ((correction["gain_i"] ^ 0x8000) - 0x8000) / 16384
    gain_q = ((correction["gain_q"] ^ 0x8000) - 0x8000) / 16384
    apply_time = time + config["apply_offset"]
    response = chain.gain * complex(math.cos(chain.phase + chain.drift * apply_time),
                                    math.sin(chain.phase + chain.drift * apply_time))
    return abs(complex(gain_i, gain_q) * response - 1)


def phase_error(estimate, truth):
    return (estimate - truth + math.pi) % (2 * math.pi) - math.pi


def report(name, ok, detail):
    print("%-52s %s  %s" % (name, "pass" if ok else "FAIL", detail))
    return ok


def main():
    results = []

    # New chain 90 degrees from the initial phase locks on its first visit
    chain = Chain(1, gain=0.8, phase=math.pi / 2, delay=0.2)
    _, history, _ = run(chain, 3)
    gain, phase, delay, _ = history[-1][1]
    results.append(report("acquisition at 90 degrees", abs(phase_error(phase, math.pi / 2)) < 0.01
                          and abs(gain - 0.8) < 0.01 and abs(delay - 0.2) < 0.05,
                          "g %.4f phase %.4f tau %.4f" % (gain, phase, delay)))

    # Off-centre carrier: a delay step converges without bias, with process noise that allows steps
    config = dict(ekf.CONFIG_RESET)
    config["q_delay"] = fp32.from_float(1e-7)
    chain = Chain(2, gain=0.6, phase=-2.5, delay=0.3, centre=0.12)
    record, history, state = run(chain, 10, config)
    chain.delay = 0.6
    record, history, _ = run(chain, 16, config, record=record, start_time=history[-1][0] + DWELL, chain_state=state)
    gain, phase, delay, _ = history[-1][1]
    expected_phase = -2.5
    results.append(report("off-centre carrier, delay step 0.3 to 0.6", abs(delay - 0.6) < 0.02
                          and abs(phase_error(phase, expected_phase)) < 0.05,
                          "tau %.4f phase %.4f" % (delay, phase)))

    # With the reset process noise a large delay step is followed, never run away from
    chain = Chain(4, gain=1.2, phase=-2.0, delay=0.3, centre=0.12)
    record, history, state = run(chain, 6)
    before = abs(history[-1][1][2] - 0.9)
    chain.delay = 0.9
    record, history, _ = run(chain, 16, record=record, start_time=history[-1][0] + DWELL, chain_state=state)
    errors = [abs(state[2] - 0.9) for _, state, _ in history]
    results.append(report("off-centre delay step 0.3 to 0.9, reset noise",
                          max(errors) < before / 3 and errors[-1] < errors[0],
                          "error %.3f before, %.3f first, %.3f last" % (before, errors[0], errors[-1])))

    # Phase drift is tracked across several wraps of the phase
    drift = 0.15 / DWELL
    chain = Chain(3, gain=1.1, phase=0.4, delay=-1.5, drift=drift)
    record, history, _ = run(chain, 150)
    time, (gain, phase, delay, rate), _ = history[-1]
    truth = 0.4 + drift * time
    results.append(report("phase drift over %d wraps" % int(drift * time / (2 * math.pi)),
                          abs(phase_error(phase, truth)) < 0.02 and abs(rate - drift) < 0.05 * drift,
                          "phase error %.4f drift %.3e of %.3e" % (phase_error(phase, truth), rate, drift)))

    # The correction undoes the chain at the apply time
    time, (gain, phase, delay, rate), correction = history[-1]
    apply_phase = 0.4 + drift * (time + 4096)
    gain_i = ((correction["gain_i"] ^ 0x8000) - 0x8000) / 16384
    gain_q = ((correction["gain_q"] ^ 0x8000) - 0x8000) / 16384
    product = complex(gain_i, gain_q) * 1.1 * complex(math.cos(apply_phase), math.sin(apply_phase))
    results.append(report("correction at the apply time", abs(product - 1) < 0.01,
                          "corrected response %.4f%+.4fj" % (product.real, product.imag)))

    # Outlier gate, against a chain whose first acquisition sets the bar
    bad = (2.0, math.pi / 3)
    chain = Chain(5, gain=0.9, phase=1.1, delay=0.25)
    errors, _ = visit_series(chain, ["good"] * 3)
    first = errors[0]
    print("error of a first acquisition: %.4f" % first)

    # One bad visit on a confirmed chain: the next good word equals the one sent when the visit is missed
    good = ["good"] * 8
    missed, _ = visit_series(chain, good[:5] + [None] + good[:2])
    errors, outcomes = visit_series(chain, good[:5] + [(2.0, 0.0)] + good[:2])
    difference = abs(errors[6] - missed[6])
    results.append(report("bad visit on a confirmed chain", outcomes[5] == "rejected" and errors[5] is None
                          and difference <= 0.01, "next word error %.4f, %.4f when missed" % (errors[6], missed[6])))

    # A glitch that also turns the phase moves the delay innovation, so the delay step test exempts it
    errors, outcomes = visit_series(chain, good[:5] + [bad] + good[:2])
    print("phase glitch on a confirmed chain: paths %s, next word error %.4f"
          % (",".join(outcomes[5:]), errors[6]))

    # A bad first visit: its word is wrong, the next good one is rejected, the one after acquires
    errors, outcomes = visit_series(chain, [bad] + good[:3])
    results.append(report("bad first visit", outcomes[1] == "rejected" and errors[2] <= first + 0.01,
                          "paths %s, error %.4f at the second good visit" % (",".join(outcomes), errors[2])))

    # A bad visit right after an acquisition sends nothing, and the next good visit acquires again
    errors, outcomes = visit_series(chain, ["good", bad, "good", "good"])
    results.append(report("bad visit after an acquisition", outcomes[1] == "rejected" and errors[2] <= first + 0.01,
                          "paths %s, error %.4f at the next good visit" % (",".join(outcomes), errors[2])))

    # A gain step of 3 dB and a phase step of 90 degrees are taken up by the third visit after the step
    for name, step in (("gain step of 3 dB", (10 ** (3 / 20), 0.0)), ("phase step of 90 degrees", (1.0, math.pi / 2))):
        stepped = Chain(5, gain=0.9 * step[0], phase=1.1 + step[1], delay=0.25)
        acquired, _ = visit_series(stepped, ["good"])
        chain = Chain(5, gain=0.9, phase=1.1, delay=0.25)
        errors, outcomes = visit_series(chain, good[:5] + [("step",) + step] + good[:2])
        third = errors[7]
        results.append(report(name, third is not None and third <= acquired[0] + 0.01,
                              "paths %s, error %s at the third visit, %.4f for a first acquisition"
                              % (",".join(outcomes[5:]), "none" if third is None else "%.4f" % third, acquired[0])))

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
