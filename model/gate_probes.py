#!/usr/bin/env python3
"""Probes of the outlier gate"""

import argparse
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import filter as ekf  # noqa: E402
import fp32  # noqa: E402
import gen_cases as cases  # noqa: E402

SWEEP_INTERVAL = cases.SWEEP_INTERVAL
# references: the outlier run's centred one, 27 MHz above the band centre, and the numeric run's carrier
REFERENCES = {
    "centred": (200, 0),
    "27 MHz": (94, 27),
    "60 MHz": (100, 60),
}


def new_case(name, seed, reference, control=None, init_phase=None):
    bandwidth, carrier = REFERENCES[reference]
    case = cases.Case(name, seed, cases.band_limited_table(seed, bandwidth, carrier, 4000))
    if control is not None:
        case.configure("control", control)
    if init_phase is not None:
        case.configure("init_phase", init_phase)
    return case


def word_gap(word, reference):
    """Relative gain difference of two correction words."""
    a, b = cases.word_gain(word), cases.word_gain(reference)
    return abs(a - b) / abs(b)


def glitch_after_pass(job):
    """Visits 0 and 1 good, 2 glitched (twice the gain at 60 degrees), 3 good; delay within 0.05 sample."""
    reference, seed = job
    case = new_case("probe_glitch_after_pass", seed, reference)
    chain = cases.random_chain(case.rng)
    chain.delay = case.rng.uniform(-0.05, 0.05)
    start = case.next_time(300)
    times = [start + k * SWEEP_INTERVAL for k in range(4)]
    case.offer(0, chain, time=times[0])
    case.offer(0, chain, time=times[1])
    state_before = case.chain_view(0)[2]
    missed = case.shadow()
    bad = case.offer(0, cases.glitched(chain), time=times[2])
    state_after = case.chain_view(0)[2]
    good = case.offer(0, chain, time=times[3])
    reference_word = case.replay(missed, good)
    gap = word_gap(good.expected, reference_word) if good.expected and reference_word else None
    return {"rejected": bad.rejected, "state_before": state_before, "state_after": state_after, "gap": gap}


def scaled(chain, factor):
    """The same chain with its gain times a factor, phase unchanged."""
    return cases.Chain(chain.gain * factor, chain.phase, chain.delay, chain.drift)


def change_after_pass(job):
    """Visits 0 and 1 good, 2 with the gain times a factor, 3 good; delay within 0.05 sample, no drift."""
    reference, seed, factor, at = job
    case = new_case("probe_change_after_pass", seed, reference)
    chain = cases.random_chain(case.rng)
    chain.delay = case.rng.uniform(-0.05, 0.05)
    chain.drift = 0.0
    start = case.next_time(300)
    for k in range(at):
        case.offer(0, chain, time=start + k * SWEEP_INTERVAL)
    state_before = case.chain_view(0)[2]
    missed = case.shadow()
    bad = case.offer(0, scaled(chain, factor), time=start + at * SWEEP_INTERVAL)
    state_after = case.chain_view(0)[2]
    good = case.offer(0, chain, time=start + (at + 1) * SWEEP_INTERVAL)
    reference_word = case.replay(missed, good)
    gap = word_gap(good.expected, reference_word) if good.expected and reference_word else None
    return {"rejected": bad.rejected, "state_before": state_before, "state_after": state_after, "gap": gap}


def step_after_pass(job):
    """Good visits, then from visit at on a gain 3 dB higher; error of the third visit from the step."""
    reference, seed, at = job
    case = new_case("probe_step_after_pass", seed, reference)
    chain = cases.random_chain(case.rng)
    chain.delay = case.rng.uniform(-0.05, 0.05)
    chain.drift = 0.0
    start = case.next_time(300)
    for k in range(at):
        case.offer(0, chain, time=start + k * SWEEP_INTERVAL)
    state_before = case.chain_view(0)[2]
    stepped = scaled(chain, math.sqrt(2.0))
    visits = [case.offer(0, stepped, time=start + (at + k) * SWEEP_INTERVAL) for k in range(3)]
    third = visits[2]
    error = cases.word_error(case, stepped, third) if third.expected else None
    return {"state_before": state_before, "rejected": [v.rejected for v in visits], "error": error}


def check_ratio(job):
    """Check value over its limit at the visit after the acquisition, and the chain state that it leaves."""
    reference, delay, seed = job
    case = new_case("probe_check_ratio", seed, reference)
    chain = cases.random_chain(case.rng)
    chain.delay = delay
    chain.drift = 0.0
    start = case.next_time(300)
    case.offer(0, chain, time=start)
    check = case.offer(0, chain, time=start + SWEEP_INTERVAL)
    value, limit = check.trace["check"]
    return {"ratio": fp32.to_float(value) / fp32.to_float(limit), "state": case.chain_view(0)[2],
            "close": check.trace["close"], "delay": abs(fp32.to_float(check.trace["y_d"][0]))}


def glitch_on_confirmed(job):
    """Good visits, then a glitch at the given visit; 27 MHz reference, delay within 0.1 sample, drift."""
    reference, seed, glitch_at = job
    case = new_case("probe_glitch_on_confirmed", seed, reference)
    chain = cases.random_chain(case.rng)
    chain.delay = case.rng.uniform(-0.1, 0.1)
    chain.drift = case.rng.uniform(-3e-7, 3e-7)
    start = case.next_time(300)
    for k in range(glitch_at):
        case.offer(0, chain, time=start + k * SWEEP_INTERVAL)
    state_before = case.chain_view(0)[2]
    missed = case.shadow()
    bad = case.offer(0, cases.glitched(chain), time=start + glitch_at * SWEEP_INTERVAL)
    trace = case.model.log[-1] if hasattr(case.model, "log") else None
    good = case.offer(0, chain, time=start + (glitch_at + 1) * SWEEP_INTERVAL)
    reference_word = case.replay(missed, good)
    gap = word_gap(good.expected, reference_word) if good.expected and reference_word else None
    return {"rejected": bad.rejected, "state_before": state_before, "gap": gap, "sent": bad.expected is not None}


def delay_step(job):
    """A confirmed chain of the numeric run's carrier whose delay steps from 0.3 to 0.9 sample."""
    reference, seed = job
    case = new_case("probe_delay_step", seed, reference)
    chain = cases.random_chain(case.rng)
    chain.delay = 0.3
    start = case.next_time(300)
    for k in range(6):
        case.offer(0, chain, time=start + k * SWEEP_INTERVAL)
    state_before = case.chain_view(0)[2]
    chain.delay = 0.9
    step = case.offer(0, chain, time=start + 6 * SWEEP_INTERVAL)
    return {"rejected": step.rejected, "state_before": state_before}


def follow(case, chain, visits, interval=SWEEP_INTERVAL):
    """Visit one chain; gate-on and gate-off errors of each visit, rejections, restarts, and whether the
    words after the last restart equal those of a gate-off engine restarted there."""
    ungated = case.shadow(cases.GateOffModel)
    restarted = None
    start = case.next_time(300)
    on, off, rejected, restarts, states, same = [], [], [], [], [], []
    for k in range(visits):
        if k > 0 and not case.chain_view(0)[0]:
            restarted = case.shadow(cases.GateOffModel)
            same = []
        visit = case.offer(0, chain, time=start + k * interval)
        word = case.replay(ungated, visit)
        if restarted is not None:
            same.append(case.replay(restarted, visit) == visit.expected)
        on.append(cases.word_error(case, chain, visit) if visit.expected else None)
        off.append(cases.gain_error(case, chain, visit, word) if word else None)
        rejected.append(visit.rejected)
        restarts.append(k > 0 and not visit.state_before[0])
        states.append(case.chain_view(0)[2])
    return on, off, rejected, restarts, states, all(same)


def far_chain(job):
    """Acquisition and the gate on, one chain a given delay from init_delay, 32 visits, no drift."""
    reference, delay, seed = job
    case = new_case("probe_far_chain", seed, reference)
    chain = cases.random_chain(case.rng)
    chain.delay = delay
    chain.drift = 0.0
    return summary(*follow(case, chain, 32))


def young_chain(job):
    """Acquisition off, the gate on, init_phase 0, one chain a given phase from it, 48 visits, no drift."""
    reference, offset, seed = job
    case = new_case("probe_young_chain", seed, reference, control=0, init_phase=0.0)
    chain = cases.random_chain(case.rng)
    chain.delay = case.rng.uniform(-0.05, 0.05)
    chain.drift = 0.0
    chain.phase = offset
    return summary(*follow(case, chain, 48))


def summary(on, off, rejected, restarts, states, same):
    bar = BAR_ERROR
    return {
        "same_after_restart": same,
        "off_tracks": cases.tracked(off, bar),
        "on_tracks": cases.tracked(on, bar),
        "rejections": sum(rejected),
        "restarts": sum(restarts),
        "equal_after": next((k for k in range(len(on)) if all(
            a is not None and b is not None and abs(a - b) < 1e-12 for a, b in zip(on[k:], off[k:]))), None),
        "last_on": max((e for e in on[-8:] if e is not None), default=None),
        "last_off": max((e for e in off[-8:] if e is not None), default=None),
        "states": states,
        "rejected_at": [k for k, r in enumerate(rejected) if r],
    }


BAR_ERROR = None


def release_23_gate_outcome(chain_state, gate_on, flags):
    """Release 2.3's rule, which leaves every acquired chain that passes the check checked."""
    return CURRENT_GATE_OUTCOME(chain_state, gate_on, dict(flags, close=False))


def close_gate_outcome(chain_state, gate_on, flags):
    """A rule that confirms at once on the check value alone, which loses far chains of a carrier away
    from the band centre, whose acquisition takes the delay offset as a phase."""
    return CURRENT_GATE_OUTCOME(chain_state, gate_on, dict(flags, still=True))


CURRENT_GATE_OUTCOME = ekf.gate_outcome


def previous_restart_state(chain_state, acquire, valid):
    return ekf.ACQUIRED if acquire and (valid or chain_state != ekf.YOUNG) else ekf.YOUNG


def previous_gate_outcome(chain_state, gate_on, flags):
    """Release 2.2's rule, which these probes must fail."""
    rejected = False
    if gate_on:
        if chain_state == ekf.ACQUIRED:
            rejected = flags["mismatch"]
        elif chain_state != ekf.YOUNG:
            rejected = flags["outside"] and (not flags["raised"] or flags["mismatch"])
    if rejected:
        return True, chain_state == ekf.CONFIRMED, {ekf.CONFIRMED: ekf.SUSPECT, ekf.ACQUIRED: ekf.YOUNG}.get(chain_state)
    if chain_state == ekf.YOUNG and (flags["unsettled"] or flags["raised"] or flags["mismatch"]):
        return False, True, ekf.YOUNG
    return False, True, ekf.YOUNG if chain_state == ekf.ACQUIRED else ekf.CONFIRMED


def init_worker(bar_error, previous):
    global BAR_ERROR
    BAR_ERROR = bar_error
    if previous == "2.2":
        ekf.gate_outcome = previous_gate_outcome
        ekf.restart_state = previous_restart_state
    elif previous == "2.3":
        ekf.gate_outcome = release_23_gate_outcome
    elif previous == "close":
        ekf.gate_outcome = close_gate_outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", type=int, default=40, help="chains of each probe and setting")
    parser.add_argument("--jobs", type=int, default=8, help="processes")
    parser.add_argument("--seed", type=int, default=500, help="first seed")
    parser.add_argument("--previous", choices=("2.2", "2.3", "close"),
                        help="probe an earlier release's rule, or the check value alone, to see the probes fail")
    parser.add_argument("probes", nargs="*", default=["confirm", "glitch", "change", "gain", "exempt", "step", "far",
                                                      "young"])
    arguments = parser.parse_args()
    bar_error = cases.first_acquisition_error()
    global BAR
    BAR = bar_error
    failures = []
    seeds = range(arguments.seed, arguments.seed + arguments.chains)
    with multiprocessing.Pool(arguments.jobs, init_worker, (bar_error, arguments.previous)) as pool:
        if "confirm" in arguments.probes:
            for reference in REFERENCES:
                for delay in (0.05, 0.1, 0.15, 0.2, 0.3, 0.5, 1.0, 1.5, 2.0):
                    results = pool.map(check_ratio, [(reference, delay * (1 if s % 2 else -1), s) for s in seeds])
                    confirmed = sum(r["state"] == ekf.CONFIRMED for r in results)
                    close = [r for r in results if r["close"]]
                    print("check after the acquisition, %.2f sample from init_delay, %s: %d of %d confirmed at once, "
                          "c/L %.4f to %.4f, %d close with |y_d| %.3f to %.3f" % (
                              delay, reference, confirmed, len(results), min(r["ratio"] for r in results),
                              max(r["ratio"] for r in results), len(close), min((r["delay"] for r in close), default=0),
                              max((r["delay"] for r in close), default=0)), flush=True)
                    if delay <= 0.05 and confirmed < len(results):
                        failures.append("check of a chain near init_delay on the %s reference" % reference)
        if "glitch" in arguments.probes:
            for reference in REFERENCES:
                results = pool.map(glitch_after_pass, [(reference, s) for s in seeds])
                rejected = sum(r["rejected"] for r in results)
                gaps = [r["gap"] for r in results if r["gap"] is not None]
                print("glitch at the visit after a passed check, %s: %d of %d rejected, next good word up to "
                      "%.2f%% from the word with the glitch missed, states before %s" % (
                          reference, rejected, len(results), 100 * max(gaps, default=0),
                          sorted(set(str(r["state_before"]) for r in results))), flush=True)
                if rejected < len(results) or max(gaps, default=1) > 0.01:
                    failures.append("glitch after a passed check on the %s reference" % reference)
        if "change" in arguments.probes:
            for reference in REFERENCES:
                for factor in (1.25, 1.5, 0.67):
                    results = pool.map(change_after_pass, [(reference, s, factor, 2) for s in seeds])
                    rejected = sum(r["rejected"] for r in results)
                    gaps = [r["gap"] for r in results if r["gap"] is not None]
                    suspect = sum(r["state_after"] == ekf.SUSPECT for r in results)
                    print("gain times %.2f at the visit after a passed check, %s: %d of %d rejected, %d left suspect, "
                          "next good word up to %.2f%% from the word with it missed" % (
                              factor, reference, rejected, len(results), suspect, 100 * max(gaps, default=0)),
                          flush=True)
                    if rejected < len(results) or suspect < len(results) or len(gaps) < len(results) \
                            or max(gaps, default=1) > 0.01:
                        failures.append("gain times %.2f after a passed check on the %s reference" % (factor, reference))
        if "gain" in arguments.probes:
            for reference in REFERENCES:
                for at in (2, 3, 5):
                    results = pool.map(step_after_pass, [(reference, s, at) for s in seeds])
                    errors = [r["error"] for r in results]
                    missed = sum(e is None or e > BAR for e in errors)
                    print("gain step of 3 dB at visit %d, %s: third visit from the step within %.2f%% on %d of %d "
                          "chains, worst %.2f%%" % (at, reference, 100 * BAR, len(results) - missed, len(results),
                                                    100 * max((e if e is not None else 9) for e in errors)), flush=True)
                    if missed:
                        failures.append("gain step at visit %d on the %s reference" % (at, reference))
        if "exempt" in arguments.probes:
            for glitch_at in (5, 10):
                results = pool.map(glitch_on_confirmed, [("27 MHz", s, glitch_at) for s in seeds])
                rejected = sum(r["rejected"] for r in results)
                gaps = [r["gap"] for r in results if r["gap"] is not None]
                print("glitch at visit %d, 27 MHz: %d of %d rejected, next good word up to %.2f%% from the word "
                      "with the glitch missed" % (glitch_at + 1, rejected, len(results), 100 * max(gaps, default=0)),
                      flush=True)
                if rejected < len(results) or max(gaps, default=1) > 0.01:
                    failures.append("glitch at visit %d of a confirmed chain" % (glitch_at + 1))
        if "step" in arguments.probes:
            for reference in ("60 MHz", "centred"):
                results = pool.map(delay_step, [(reference, s) for s in seeds])
                rejected = sum(r["rejected"] for r in results)
                print("delay step 0.3 to 0.9 sample on a chain after 6 visits, %s: %d of %d rejected, states "
                      "before %s" % (reference, rejected, len(results),
                                     sorted(set(str(r["state_before"]) for r in results))), flush=True)
        if "far" in arguments.probes:
            for reference in REFERENCES:
                for delay in (0.2, 0.4, 0.5, 0.7, 0.8, 1.0, 1.2, 1.5):
                    jobs = [(reference, delay * (1 if s % 2 else -1), s) for s in seeds]
                    results = pool.map(far_chain, jobs)
                    report_followed("far chain %.1f sample, %s" % (delay, reference), results, 1, failures)
        if "beyond" in arguments.probes:
            # chains 2 samples away, where a checked chain that fails the check while it converges can cycle
            # through suspect and a new acquisition; reported, not counted as failures of these probes
            for reference in REFERENCES:
                jobs = [(reference, 2.0 * (1 if s % 2 else -1), s) for s in seeds]
                results = pool.map(far_chain, jobs)
                beyond = []
                report_followed("beyond the probes' reach, far chain 2.0 samples, %s" % reference, results, 1, beyond)
        if "young" in arguments.probes:
            for reference, offsets in (("60 MHz", (0.5, 1.0, 1.2)), ("centred", (1.0, 1.3, 1.4))):
                for offset in offsets:
                    jobs = [(reference, offset * (1 if s % 2 else -1), s) for s in seeds]
                    results = pool.map(young_chain, jobs)
                    report_followed("young chain %.1f rad, %s" % (offset, reference), results, 0, failures)
    for line in failures:
        print("FAIL " + line)
    print("gate probes: %s (%d failures)" % ("PASS" if not failures else "FAIL", len(failures)))
    return 1 if failures else 0


def report_followed(label, results, allowed, failures):
    """Chains with at most the allowed rejections, each followed after it from a restart as the gate-off
    engine restarted there follows it, and without a rejection equal to the gate-off engine throughout."""
    tracked_off = [r for r in results if r["off_tracks"]]
    rejected = [r for r in results if r["rejections"]]
    faults = [r for r in results if r["rejections"] > allowed or r["restarts"] > r["rejections"]
              or (r["rejections"] and not r["same_after_restart"])
              or (not r["rejections"] and r["equal_after"] != 0)]
    lost = [r for r in tracked_off if not r["on_tracks"]]
    gained = [r for r in results if not r["off_tracks"] and r["on_tracks"]]
    print("%s: %d chains, %d with a rejection, %d outside the rule; gate off tracks %d, gate on %d (%d of the "
          "gate off's lost, %d of its lost tracked), worst last-8 error of those %.2f%% on, %.2f%% off" % (
              label, len(results), len(rejected), len(faults), len(tracked_off), sum(r["on_tracks"] for r in results),
              len(lost), len(gained), 100 * max((r["last_on"] or 9 for r in tracked_off if r["on_tracks"]), default=0),
              100 * max((r["last_off"] or 9 for r in tracked_off), default=0)), flush=True)
    for r in faults[:3]:
        print("   rejected at %s, states %s" % (r["rejected_at"], " ".join(
            (s or "-").replace(", settled once", "1") for s in r["states"][:20])))
    if faults:
        failures.append(label)


if __name__ == "__main__":
    sys.exit(main())
