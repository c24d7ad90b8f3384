# ----------------------------------------------------------------------------
# servo.py : ratio servo word, arrivals, commits and frame pass
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

from timebase import TIME_BITS, signed, wrap

P_MIN = 4864
P_MAX = 24576
E_MAX = 2048

TREF_BITS = 39
PENDING_DEPTH = 3

IDLE = 0
FIRST_SEEN = 1
TRACKING = 2


@dataclass
class PassResult:
    silent: bool
    lock: bool
    stalled: bool = False
    base: int = 0
    phase: int = 0
    fraction: int = 0
    quotient: int = 0


@dataclass
class ServoWord:
    mode: int = IDLE
    n_ref: int = 0
    t_ref: int = 0
    period: int = 0
    pending: list = field(default_factory=list)

    def clear(self):
        self.mode = IDLE
        self.n_ref = 0
        self.t_ref = 0
        self.period = 0
        self.pending = []

    # Commit of one arrival
    def commit(self, stamp, slot):
        if self.mode == IDLE:
            self.t_ref = stamp << 8
            self.mode = FIRST_SEEN

        elif self.mode == FIRST_SEEN:
            distance = wrap(stamp - (self.t_ref >> 8), TIME_BITS)
            if P_MIN <= distance <= P_MAX:
                self.period = distance << 8
                self.mode = TRACKING
            self.t_ref = stamp << 8

        else:
            prediction = wrap(self.t_ref + self.period, TREF_BITS)
            error = signed((stamp << 8) - prediction, TREF_BITS)
            if abs(error) > E_MAX << 8:
                self.mode = FIRST_SEEN
                self.t_ref = stamp << 8
            else:
                self.t_ref = wrap(prediction + (error >> 3), TREF_BITS)
                period = self.period + (error >> 7)
                self.period = min(max(period, P_MIN << 8), P_MAX << 8)

        self.n_ref = slot

    # Arrival record; returns True when the list was full and the oldest was forced out
    def arrive(self, stamp, slot):
        forced = False
        if len(self.pending) == PENDING_DEPTH:
            self.commit(*self.pending.pop(0))
            forced = True
        self.pending.append((stamp, slot))
        return forced

    # Per-frame pass of an enabled input against cutoff c
    def frame_pass(self, cut):
        keep = []
        for stamp, slot in self.pending:
            if signed(stamp - cut, TIME_BITS) < 0:
                self.commit(stamp, slot)
            else:
                keep.append((stamp, slot))
        self.pending = keep

        if self.mode != TRACKING:
            return PassResult(silent=True, lock=False)

        n = signed((cut << 8) - self.t_ref, TREF_BITS)
        if n < 0:
            n = 0
        if n >= 2 * self.period:
            return PassResult(silent=True, lock=False, stalled=True)

        quotient = (n << 16) // self.period
        base = (self.n_ref - 2 + (quotient >> 16)) % 64
        return PassResult(silent=False, lock=True,
                          base=base,
                          phase=(quotient >> 10) & 63,
                          fraction=quotient & 1023,
                          quotient=quotient)
