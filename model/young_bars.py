#!/usr/bin/env python3
"""Bars of the young chain"""

import argparse
import contextlib
import io
import multiprocessing
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cal_tracker_model as top  # noqa: E402
import fp32  # noqa: E402
import gen_cases as cases  # noqa: E402

STEP = 0.05
GAINS = (0.6, 0.8, 1.0, 1.2, 1.4)
INIT_PHASE = 0.5
SETTLED = 8
AFTER_BAD = 16

# sample periods between the visits of one chain in a sweep of 64 at the dwell rate, and between chains
SWEEP_INTERVAL = 39322
SLOT = 614


def quiet(function, *arguments):
    with contextlib.redirect_stdout(io.StringIO()):
        return function(*arguments)


class Recorder(top.CalTrackerModel):
    """The block, keeping the trace of every visit."""

    def __init__(self):
        super().__init__()
        self.log = []

    def process(self, chain, time, epoch, fb, ref):
        before = self.chain_state[chain] if self.valid[chain] else None
        result = super().process(chain, time, epoch, fb, ref)
        self.log.append((chain, before, result))
        return result


def sweep_case(model_class, offset, visits, interval, seed):
    """Chains of every gain at init_phase plus and minus the offset, acquisition off, visited in turn."""
    cases.MODEL = model_class
    case = cases.Case("young_sweep", seed, cases.band_limited_table(seed, 200, 0, 4000))
    chains = [cases.random_chain(case.rng) for _ in range(2 * len(GAINS))]
    case.configure("control", 0)
    case.configure("init_phase", INIT_PHASE)
    for index, chain in enumerate(chains):
        chain.gain = GAINS[index // 2]
    history = {index: [] for index in range(len(chains))}
    start = case.next_time(300)
    for turn in range(visits):
        for index, chain in enumerate(chains):
            time = (start + turn * interval + index * SLOT) & cases.MASK32
            if turn == 0:
                chain.phase = INIT_PHASE + (1 if index % 2 == 0 else -1) * offset - chain.drift * time
            visit = case.offer(index, chain, time=time)
            view = case.chain_view(index)
            error = cases.word_error(case, chain, visit) if visit.expected else None
            entry = {"word": visit.expected, "rejected": visit.rejected,
                     "restart": not visit.state_before[0], "state": view[2], "error": error}
            log = getattr(case.model, "log", None)
            if log:
                _, before, result = log[-1]
                entry["flags"] = young_flags(before, result["trace"])
            history[index].append(entry)
    cases.MODEL = top.CalTrackerModel
    return history


def young_flags(before, trace):
    """n and the gate's flags of a measured visit on a young chain, else None."""
    if top.ekf.base_state(before) != top.ekf.YOUNG or trace["restart"] or trace["low"]:
        return None
    check, limit = trace["check"]
    return {"n": fp32.to_float(trace["normalized"]), "outside": fp32.less(top.ekf.C_PROMPT_LIMIT, trace["normalized"]),
            "unsettled": trace["unsettled"], "raised": trace["raised"], "mismatch": fp32.less(limit, check),
            "relative": fp32.to_float(check) / max(fp32.to_float(trace["predicted"][0]) ** 2, 1e-30)}


def judge_offset(job):
    """Gate-off tracking and the gate-on bar for one offset."""
    offset, visits, interval, seed, bar_error = job
    ungated = sweep_case(cases.GateOffModel, offset, visits, interval, seed)
    gated = sweep_case(Recorder, offset, visits, interval, seed)
    chains = []
    for index in sorted(ungated):
        off, on = ungated[index], gated[index]
        errors = [v["error"] for v in off]
        tracks = all(e is not None and e < bar_error for e in errors[-SETTLED:])
        confirmed = next((k for k, v in enumerate(on) if v["state"] == "confirmed"), None)
        chains.append({
            "gain": GAINS[index // 2], "sign": 1 if index % 2 == 0 else -1, "tracks": tracks,
            "final_error": errors[-1],
            "equal": all(a["word"] == b["word"] for a, b in zip(off, on)),
            "first_unequal": next((k for k, (a, b) in enumerate(zip(off, on)) if a["word"] != b["word"]), None),
            "restarts": sum(1 for v in on[1:] if v["restart"]),
            "rejections": sum(1 for v in on if v["rejected"]),
            "confirmed": confirmed,
            "stays": confirmed is not None and all(v["state"] == "confirmed" for v in on[confirmed:]),
            "young": [v["flags"] for v in on if v.get("flags")],
        })
    return offset, chains


def bad_second_visit(offsets, interval, seed):
    """A glitch or a delay beyond the window as the second visit of a young chain, gate on and off."""
    kinds = [(cases.glitched, "glitch"), (cases.beyond_window, "delay beyond the window")]
    results = []
    for offset in offsets:
        for make_bad, name in kinds:
            runs = {}
            for model_class, label in ((Recorder, "on"), (cases.GateOffModel, "off")):
                cases.MODEL = model_class
                case = cases.Case("young_bad", seed + 1, cases.band_limited_table(seed + 1, 200, 0, 4000))
                chain = cases.random_chain(case.rng)
                case.configure("control", 0)
                case.configure("init_phase", INIT_PHASE)
                case.configure("init_delay", chain.delay)
                start = case.next_time(300)
                chain.phase = INIT_PHASE + offset - chain.drift * start
                times = [(start + k * interval) & cases.MASK32 for k in range(AFTER_BAD + 2)]
                visits = [case.offer(5, chain, time=times[0])]
                visits.append(case.offer(5, make_bad(chain), time=times[1]))
                state_after_bad = case.chain_view(5)[2]
                log = getattr(case.model, "log", None)
                flags = young_flags(log[-1][1], log[-1][2]["trace"]) if log else None
                states = [None, state_after_bad]
                for time in times[2:]:
                    visits.append(case.offer(5, chain, time=time))
                    states.append(case.chain_view(5)[2])
                runs[label] = {
                    "errors": [cases.word_error(case, chain, v) if v.expected else None for v in visits],
                    "bank": bank_errors(case, chain, visits),
                    "words": [v.expected for v in visits],
                    "rejected": sum(1 for v in visits if v.rejected),
                    "restarts": sum(1 for v in visits[1:] if not v.state_before[0]),
                    "state_after_bad": state_after_bad,
                    "confirmed": next((k for k in range(2, len(visits)) if states[k] == "confirmed"), None),
                    "flags": flags,
                }
                cases.MODEL = top.CalTrackerModel
            results.append((offset, name, runs))
    return results


def bank_errors(case, chain, visits):
    """Gain error of the word that the correction bank holds after each visit, against the ideal word then."""
    errors = []
    held = None
    for visit in visits:
        held = visit.expected or held
        ideal = 1 / chain.response(visit.physical_time + case.model.config["apply_offset"])
        errors.append(None if held is None else abs(cases.word_gain(held) - ideal) / abs(ideal))
    return errors


def ring_chain_10():
    """The ring run's second visit of chain 10, with acquisition off and the gate on."""
    cases.MODEL = Recorder
    cases.BUILT.clear()
    folder = tempfile.mkdtemp(prefix="young_ring_")
    try:
        quiet(cases.run_ring, folder)
    finally:
        shutil.rmtree(folder)
        cases.MODEL = top.CalTrackerModel
    log = cases.BUILT[-1].model.log
    visits = [entry for entry in log if entry[0] == 10]
    return visits[1]


def figure(error):
    return "none" if error is None else "%.4f" % error


def hex_and_value(word):
    return "0x%08X (%.6g)" % (word, fp32.to_float(word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--visits", type=int, default=64, help="visits of each chain at each offset")
    parser.add_argument("--largest", type=float, default=3.1, help="largest offset of the sweep in rad")
    parser.add_argument("--interval", type=int, default=SWEEP_INTERVAL, help="sample periods between visits of a chain")
    parser.add_argument("--seed", type=int, default=81, help="seed of the chains, the noise and the reference table")
    parser.add_argument("--jobs", type=int, default=4, help="processes")
    arguments = parser.parse_args()
    failures = []

    # error of a first acquisition, the bar of a tracked chain
    bar_error = quiet(cases.first_acquisition_error)
    print("bars: tracked means the last %d of %d words within %.4f of the ideal word (numeric run's first "
          "acquisition)" % (SETTLED, arguments.visits, bar_error))

    # sweep of the offset
    count = int(round(arguments.largest / STEP)) + 1
    jobs = [(round(k * STEP, 2), arguments.visits, arguments.interval, arguments.seed, bar_error)
            for k in range(count)]
    print("sweep: %d offsets from 0 to %.2f rad, %d chains each (gains %s, both signs), %d sample periods "
          "between visits, gate on and off" % (count, jobs[-1][0], 2 * len(GAINS),
                                                ", ".join("%.1f" % g for g in GAINS), arguments.interval), flush=True)
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = []
        for offset, chains in pool.imap(judge_offset, jobs):
            results.append((offset, chains))
            confirm = [c["confirmed"] for c in chains]
            print("  %.2f rad: gate off tracks %2d of %d (largest final error %.3f), gate on equal %2d, "
                  "restarts %d, rejections %d, confirmed at visit %s" % (
                      offset, sum(c["tracks"] for c in chains), len(chains), max(c["final_error"] or 9 for c in chains),
                      sum(c["equal"] for c in chains), sum(c["restarts"] for c in chains),
                      sum(c["rejections"] for c in chains),
                      "never" if None in confirm else "%d to %d" % (min(confirm) + 1, max(confirm) + 1)), flush=True)

    # bound: the gate-off engine tracks every chain at every offset up to it
    bound = None
    for offset, chains in results:
        if not all(c["tracks"] for c in chains):
            break
        bound = offset
    if bound is None:
        failures.append("the gate-off engine does not track at 0 rad")
        bound = -1.0
    first_lost = next((offset for offset, chains in results if offset > bound), None)
    if first_lost is not None:
        lost = [c for offset, chains in results if offset == first_lost for c in chains if not c["tracks"]]
        print("bound: %.2f rad; at %.2f rad the gate-off engine loses %s" % (bound, first_lost, ", ".join(
            "gain %.1f %s (final error %.3f)" % (c["gain"], "+" if c["sign"] > 0 else "-", c["final_error"] or 9)
            for c in lost)))
    else:
        print("bound: %.2f rad, the whole sweep" % bound)
    again = [offset for offset, chains in results if offset > bound and all(c["tracks"] for c in chains)]
    if again:
        print("  the gate-off engine tracks every chain again from %.2f rad, with the gain's sign turned" % again[0])

    # gate-on bar inside the bound
    for offset, chains in results:
        if offset > bound:
            break
        for c in chains:
            where = "%.2f rad, gain %.1f %s" % (offset, c["gain"], "+" if c["sign"] > 0 else "-")
            if not c["equal"]:
                failures.append("%s: gate-on word differs from the gate-off word at visit %d" % (
                    where, c["first_unequal"] + 1))
            if c["restarts"] or c["rejections"]:
                failures.append("%s: %d restarts, %d rejections with the gate on" % (
                    where, c["restarts"], c["rejections"]))
            if c["confirmed"] is not None and not c["stays"]:
                failures.append("%s: confirmed at visit %d and not confirmed later" % (where, c["confirmed"] + 1))
    print("confirm visit by offset (largest over the chains):")
    print("  " + " ".join("%.2f:%s" % (offset, "-" if any(c["confirmed"] is None for c in chains)
                                      else max(c["confirmed"] for c in chains) + 1)
                          for offset, chains in results if offset <= bound))
    beyond = [(offset, c) for offset, chains in results if offset > bound for c in chains if not c["equal"]]
    print("beyond the bound: %d chains whose gate-on words leave the gate-off engine's" % len(beyond))

    # flags of the young visits inside the bound, which another rule on the same flags would act on
    young = [flags for offset, chains in results if offset <= bound for c in chains for flags in c["young"]]
    if young:
        print("young visits inside the bound: %d, n up to %.4g, outside %d, unsettled %d, mismatch %d, "
              "c/g^2 up to %.3f" % (len(young), max(f["n"] for f in young), sum(f["outside"] for f in young),
                                     sum(f["unsettled"] for f in young), sum(f["mismatch"] for f in young),
                                     max(f["relative"] for f in young)))
        mismatched = [offset for offset, chains in results if offset <= bound
                      and any(f["mismatch"] for c in chains for f in c["young"])]
        if mismatched:
            print("  the check of an acquired chain would reject a young visit from %.2f rad" % mismatched[0])

    # bad second visit of a young chain
    print("bad second visit of a young chain, next two good words (gain error against the ideal word):")
    for offset, name, runs in bad_second_visit((0.0, 0.25, 0.5, 1.0), arguments.interval, arguments.seed):
        on, off = runs["on"], runs["off"]
        if on["flags"]:
            flags = on["flags"]
            print("  %.2f rad, %s: n %.4g, c/g^2 %.3f, outside %d, unsettled %d, mismatch %d" % (
                offset, name, flags["n"], flags["relative"], flags["outside"], flags["unsettled"], flags["mismatch"]))
        print("  %.2f rad, %s: gate on %s %s, gate off %s %s; chain %s after it, confirmed at visit %s of %d, "
              "%d rejections, %d restarts" % (
                  offset, name, figure(on["errors"][2]), figure(on["errors"][3]), figure(off["errors"][2]),
                  figure(off["errors"][3]), on["state_after_bad"] or "invalid",
                  "-" if on["confirmed"] is None else on["confirmed"] + 1, AFTER_BAD + 2, on["rejected"],
                  on["restarts"]))
        worse = [k for k in range(2, len(on["bank"])) if on["bank"][k] > off["bank"][k]]
        if worse:
            failures.append("bad second visit at %.2f rad (%s): the bank's word is worse with the gate on "
                            "after visits %s" % (offset, name, ", ".join(str(k + 1) for k in worse)))

    # the ring run's young visit
    chain, before, result = ring_chain_10()
    trace = result["trace"]
    check, limit = trace["check"]
    outcome = "rejected" if result["rejected"] else "kept"
    print("ring run, second visit of chain 10 (chain %s before it): n = %s, c = %s, L = %s, %s, chain %s after it" % (
        before, hex_and_value(trace["normalized"]), hex_and_value(check), hex_and_value(limit), outcome,
        result["chain_state_after"]))
    if result["rejected"] or not result["wrote_back"]:
        failures.append("ring run: the second visit of chain 10 is not kept")

    for line in failures:
        print("FAIL " + line)
    print("young chain bars: %s (%d failures)" % ("PASS" if not failures else "FAIL", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
