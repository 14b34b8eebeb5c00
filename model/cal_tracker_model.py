"""Calibration tracker reference model, whole block"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import corr  # noqa: E402
import filter as ekf  # noqa: E402
import ring  # noqa: E402

SAMPLES = 512
CHAINS = 64
MASK32 = 0xFFFFFFFF

# visit fates at the west port
FATE_COMMITTED = "committed"
FATE_INVALID = "invalid"
FATE_CUT = "cut short"
FATE_FULL = "no free slot"
FATE_ABORTED = "aborted"


class CalTrackerModel:
    """Port-level behaviour of cal_tracker at visit granularity.

    The caller presents visits in the order of their strobes, with the fate that the
    west port gives them, and ring packets and resets in the order in which they act.
    Configuration writes are taken to reach the core before the next visit starts.
    """

    def __init__(self):
        self.ring = ring.Registers()
        self.records = [None] * CHAINS
        self.valid = [False] * CHAINS
        self.chain_state = [None] * CHAINS
        self.visits = 0
        self.rejected = 0
        self.dropped_count = 0
        self.dropped_reported = 0
        self.core_up = True
        self.readback_known = [True] * 16

    @property
    def config(self):
        values = dict(zip(ring.CONFIG_NAMES, self.ring.config))
        return {name: values[name] for name in ekf.CONFIG_NAMES}

    # configuration ring

    def status(self):
        chain_valid = sum(1 << c for c in range(CHAINS) if self.valid[c])
        return ring.status_data(self.dropped_reported, self.visits, chain_valid, self.rejected)

    def answer(self, packet):
        """Reply to one ring packet of eight bytes; a readback completes at once."""
        reply = self.ring.answer(packet, self.core_up, self.status())
        if (packet[0] == ring.NODE_ADDRESS and packet[1] == ring.WRITE and packet[2] == 0x18
                and reply[7] == ring.DONE):
            self.complete_readback()
        return reply

    def complete_readback(self):
        chain = self.ring.rb_chain
        record = self.records[chain]
        self.readback_known = [record is not None] * 16
        value = 0
        for k, word in enumerate(record or [0] * 16):
            value |= (word & MASK32) << (32 * k)
        self.ring.complete_readback(value, self.valid[chain])

    def reset(self, core=False, sample=False, ring_domain=False):
        """Effects of a reset on what the ports show later."""
        if core or sample:
            self.valid = [False] * CHAINS
            self.chain_state = [None] * CHAINS
        if sample:
            self.dropped_count = 0
        if core:
            self.visits = 0
            self.rejected = 0
            self.dropped_reported = 0
            self.ring.abort_readback()
        if ring_domain:
            self.ring.reset()
            self.readback_known = [True] * 16

    # visits

    def strobe_without_slot(self):
        self.dropped_count = min(self.dropped_count + 1, 0xFFFF)

    def apply_time(self, time):
        return (time + self.config["apply_offset"]) & MASK32

    def process(self, chain, time, epoch, fb, ref):
        """One committed visit; returns the filter's outcome with the correlator inputs."""
        record = self.records[chain] if self.valid[chain] else None
        chain_state = self.chain_state[chain]
        delay_int, delay_frac = ekf.delay_for_correlator(record, self.config)
        accumulators = corr.correlate(fb, ref, delay_int, delay_frac)
        descriptor = {"chain": chain, "time": time & MASK32, "epoch": epoch & MASK32,
                      "dropped": self.dropped_count}
        trace = {}
        outcome = ekf.process_visit(record, descriptor, accumulators, self.config, trace, chain_state)
        self.dropped_reported = self.dropped_count
        if outcome["wrote_back"]:
            self.records[chain] = list(outcome["record_words"])
        self.valid[chain] = outcome["chain_valid_after"]
        self.chain_state[chain] = outcome["chain_state_after"]
        if outcome["rejected"]:
            self.rejected = (self.rejected + 1) & MASK32
        if outcome["correction"] is not None:
            self.visits += 1
        result = dict(outcome)
        result.update({"delay_int": delay_int, "delay_frac": delay_frac,
                       "accumulators": accumulators, "restart": trace.get("restart"),
                       "low_power": trace.get("low"), "trace": trace})
        return result
