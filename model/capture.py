"""Capture visit queue at the west port."""

from dataclasses import dataclass, field

SAMPLES = 512
SLOTS = 2
COUNTER_BITS = 48
DROPPED_MAX = 0xFFFF


class CaptureError(Exception):
    """Raised when the core side breaks the release rules."""


@dataclass
class PortCycle:
    """West inputs of one port cycle, with the flags registered beside them."""

    valid: bool = False
    fb: int = 0
    ref: int = 0
    visit: bool = False
    chain: int = 0
    time: int = 0
    invalid: bool = False
    abort: bool = False
    reset: bool = False
    release: int | None = None


@dataclass
class Visit:
    """One strobe that the port accepted, and what became of it."""

    open_cycle: int
    chain: int
    time: int
    epoch: int | None
    dropped: int
    slot: int | None
    fate: str = "open"
    end_cycle: int | None = None
    count: int | None = None
    released_cycle: int | None = None
    abandoned_cycle: int | None = None
    fb: list = field(default_factory=list)
    ref: list = field(default_factory=list)

    def words(self, kind):
        """Return the 256 64-bit words of the slot, as cap_ram holds them."""
        samples = self.fb if kind == "fb" else self.ref
        return [samples[2 * w] | (samples[2 * w + 1] << 32) for w in range(SAMPLES // 2)]


class CaptureModel:
    """Decides, port cycle by port cycle, which visits commit and which drop.

    Drop reasons: 'invalid', 'superseded', 'abort' and 'no_slot'. A committed visit ends
    as 'committed', and is later marked released or abandoned.
    """

    def __init__(self, release_delay=None):
        self.release_delay = release_delay
        self.cycle = -1
        self.counter = None
        self.dropped = 0
        self.commit = 0
        self.release = 0
        self.open = None
        self.queue = []
        self.visits = []

    # Release visible to this port cycle
    def _apply_release(self, value):
        if self.release_delay is not None:
            while self.queue and self.queue[0].end_cycle + self.release_delay <= self.cycle:
                self._release_one()
            return
        if value is None:
            return
        value &= 3
        waiting = (self.commit - value) & 3
        if waiting > len(self.queue):
            raise CaptureError(
                f"cycle {self.cycle}: release count {value} is ahead of commit "
                f"count {self.commit} with {len(self.queue)} visits waiting")
        while len(self.queue) > waiting:
            self._release_one()

    def _release_one(self):
        visit = self.queue.pop(0)
        visit.released_cycle = self.cycle
        self.release = (self.release + 1) & 3

    def _drop_open(self, reason):
        self.open.fate = reason
        self.open.end_cycle = self.cycle
        self.open = None

    def _abort(self):
        if self.open is not None:
            self._drop_open("abort")
        for visit in self.queue:
            visit.abandoned_cycle = self.cycle
        self.queue = []
        self.commit = 0
        self.release = 0

    def step(self, port):
        """Process one port cycle."""
        self.cycle += 1

        # Count sample cycles
        if port.reset:
            self.counter = 0
        elif self.counter is not None:
            self.counter = (self.counter + 1) % (1 << COUNTER_BITS)

        if port.reset:
            self.dropped = 0
        if port.reset or port.abort:
            self._abort()
            return

        self._apply_release(port.release)

        # Open a visit on the strobe
        if port.visit:
            if self.open is not None:
                self._drop_open("superseded")
            epoch = None if self.counter is None else (self.counter >> 16) & 0xFFFFFFFF
            full = ((self.commit ^ self.release) & 3) == 2
            visit = Visit(self.cycle, port.chain & 0x3F, port.time & 0xFFFFFFFF, epoch,
                          self.dropped, None if full else self.commit & 1)
            self.visits.append(visit)
            if full:
                visit.fate = "no_slot"
                visit.end_cycle = self.cycle
                self.dropped = min(self.dropped + 1, DROPPED_MAX)
            else:
                self.open = visit

        # Drop on invalid, up to and including the last sample's cycle
        if port.invalid and self.open is not None:
            self._drop_open("invalid")

        # Take the sample
        if port.valid and self.open is not None:
            self.open.fb.append(port.fb & 0xFFFFFFFF)
            self.open.ref.append(port.ref & 0xFFFFFFFF)
            if len(self.open.fb) == SAMPLES:
                visit = self.open
                if visit.epoch is None:
                    raise CaptureError(f"cycle {self.cycle}: visit committed before any reset")
                visit.fate = "committed"
                visit.end_cycle = self.cycle
                self.commit = (self.commit + 1) & 3
                visit.count = self.commit
                self.queue.append(visit)
                self.open = None

    def run(self, stream):
        """Process a whole stream and return the visits."""
        for port in stream:
            self.step(port)
        return self.visits

    def committed(self):
        """Visits that were committed, in order."""
        return [v for v in self.visits if v.fate == "committed"]


def gray(value):
    """Gray code of a count."""
    return value ^ (value >> 1)


def from_gray(code):
    """Binary count of a Gray code."""
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value
