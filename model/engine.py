# ----------------------------------------------------------------------------
# engine.py : whole-engine model driven by beats and register operations
# ----------------------------------------------------------------------------
import heapq
from dataclasses import dataclass, field

import regmap
from crosspoint import partial_sums
from resampler import HISTORY, PHASES, TAPS, lane_coefficient, resample
from servo import P_MIN, ServoWord
from spine import PeakMeter, bus_output
from timebase import (NUM_BUSES, NUM_SLICES, SLICE_INPUTS, TIME_BITS, cutoff,
                      frame_start, output_cycle, signed)

# Latest cycle after a frame start at which a pass may still touch an input.
# The specification's busy limit is 4,688 cycles from frame_start.
PASS_END = 4700

# Busy cycles of a pass with NUM_MULTS = 2: the first input starts by cycle
# 40 (three commits), every input takes 32, and the last ping-pong write
# comes 56 cycles after input 63 starts. Each arrival that the servo meets
# delays the pass by at most 8 cycles. A slice holds at most 36 beats at a
# frame start, and an input within the rates brings at most two more.
FIRST_INPUT_START = 40
INPUT_CYCLES = 32
LAST_WRITE = 56
ARRIVAL_CYCLES = 8
HELD_BEATS = 36
BEATS_PER_PASS = 2

# Rates of the specification: stamps of an input at least P_MIN apart, each
# beat offered within 924 cycles of its stamp
BEAT_LIMIT = 924


def busy_bound():
    quiet = FIRST_INPUT_START + (SLICE_INPUTS - 1) * INPUT_CYCLES + LAST_WRITE
    return quiet + ARRIVAL_CYCLES * (HELD_BEATS + BEATS_PER_PASS * SLICE_INPUTS)


def within_rates(beats):
    streams = {}
    for beat in beats:
        if beat.flags or not 0 <= beat.time - beat.stamp <= BEAT_LIMIT:
            return False
        streams.setdefault((beat.seg, beat.input), []).append(beat.stamp)
    for stamps in streams.values():
        stamps.sort()
        if any(later - earlier < P_MIN for earlier, later in zip(stamps, stamps[1:])):
            return False
    return True


# Latest cycle after a frame start at which the crosspoint may read a gain
CROSSPOINT_END = 2400
CROSSPOINT_START = 32

# Longest time from a beat's acceptance to its record in the servo
INTAKE_DELAY = 30

# Beat flags
HELD = 0x01
LATE = 0x02

# Register operation flags
IMMEDIATE = 0x01
FIGURE_LOAD = 0x02
FIGURE_OVERRUNS = 0x04

OP_CODES = {
    "write": 1,
    "read": 2,
    "write_reset": 3,
    "read_reset": 4,
    "reset": 5,
    "write_regreset": 6,
    "end": 7,
    "scan_reset": 8,
    "write_edge": 9,
    "write_reset_done": 10,
    "write_reset_held": 11,
}

# Operations that end a segment with an engine reset, or end the run
SEGMENT_ENDS = ("reset", "write_reset", "read_reset", "scan_reset", "end",
                "write_reset_done", "write_reset_held")

# Writes and reads that the bench completes within their segment
ACCESSES = ("write", "read", "write_edge")

# Accesses that rst_n cuts across and that are performed after it
CARRIED = ("write_reset", "read_reset", "write_reset_held")

# Bench check of a read whose value the model does not know
UNCHECKED = None


class CaseError(Exception):
    pass


@dataclass
class Beat:
    seg: int
    time: int
    deadline: int
    stamp: int
    input: int
    sample: int
    flags: int = 0

    def data(self):
        return ((self.stamp & ((1 << 31) - 1)) << 33
                | (self.input & 0x1FF) << 24
                | (self.sample & 0xFFFFFF))


@dataclass
class RegOp:
    kind: str
    seg: int
    time: int
    deadline: int = 0
    addr: int = 0
    data: int = 0
    expect: int = 0
    mask: int = 0
    flags: int = 0
    duration: int = 0
    note: str = ""


@dataclass
class Scenario:
    name: str
    beats: list = field(default_factory=list)
    ops: list = field(default_factory=list)

    def write(self, seg, time, deadline, addr, data, **extra):
        self.ops.append(RegOp("write", seg, time, deadline, addr, data, **extra))

    def read(self, seg, time, deadline, addr, **extra):
        self.ops.append(RegOp("read", seg, time, deadline, addr, **extra))


@dataclass
class Variant:
    name: str
    pass_late: bool
    arrival_late: bool
    register_late: bool
    crosspoint_late: bool
    late_at_pass: bool

    def pass_time(self, k, local):
        if self.pass_late:
            return frame_start(k) + PASS_END - (SLICE_INPUTS - 1) + local
        return frame_start(k) + 3 + local

    def arrival_time(self, beat):
        return beat.deadline + INTAKE_DELAY if self.arrival_late else beat.time + 1

    def mix_time(self, k):
        start = frame_start(k + 1)
        return start + (CROSSPOINT_END if self.crosspoint_late else CROSSPOINT_START)


VARIANTS = [
    Variant("early", False, False, False, False, False),
    Variant("late", True, True, True, True, True),
    Variant("mixed-a", False, True, True, False, True),
    Variant("mixed-b", True, False, False, True, False),
]


# ============================================================================
# Slice state
# ============================================================================

class Slice:
    def __init__(self):
        self.coef_lanes = [[None] * TAPS for _ in range(PHASES)]
        self.coef_table = None
        self.reset()

    # State that rst_n clears; coefficients survive it
    def reset(self):
        self.gain_words = [[0] * (NUM_BUSES // 2) for _ in range(SLICE_INPUTS)]
        self.enable = 0
        self.servo = [ServoWord() for _ in range(SLICE_INPUTS)]
        self.history = [[0] * HISTORY for _ in range(SLICE_INPUTS)]
        self.next_slot = [0] * SLICE_INPUTS
        self.last_cut = [None] * SLICE_INPUTS
        self.late_waiting = [0] * SLICE_INPUTS
        self.lock = [False] * SLICE_INPUTS
        self.lates = 0

    def enabled(self, local):
        return (self.enable >> local) & 1

    def gain(self, local, bus):
        return signed(self.gain_words[local][bus >> 1] >> (16 * (bus & 1)), 16)

    def gains(self):
        return [[self.gain(i, b) for b in range(NUM_BUSES)] for i in range(SLICE_INPUTS)]

    def coefficients(self):
        if self.coef_table is None:
            table = []
            for p in range(PHASES):
                row = []
                for j in range(TAPS):
                    lane = self.coef_lanes[p][j]
                    row.append(None if lane is None else lane_coefficient(lane))
                table.append(row)
            self.coef_table = table
        return self.coef_table

    def write(self, offset, data):
        if offset in (regmap.SLICE_ENABLE, regmap.SLICE_ENABLE + 1):
            shift = 32 * (offset - regmap.SLICE_ENABLE)
            self.enable = (self.enable & ~(0xFFFFFFFF << shift)) | data << shift
        elif offset == regmap.SLICE_CONTROL:
            if data & regmap.CLEAR_COEF:
                self.coef_lanes = [[0] * TAPS for _ in range(PHASES)]
                self.coef_table = None
        elif regmap.SLICE_GAIN <= offset < regmap.SLICE_COEF:
            index = offset - regmap.SLICE_GAIN
            self.gain_words[index >> 4][index & 15] = data
        elif offset >= regmap.SLICE_COEF:
            index = offset - regmap.SLICE_COEF
            self.coef_lanes[index >> 5][index & 31] = data
            self.coef_table = None

    def read(self, offset):
        if offset == regmap.SLICE_STATUS:
            return 1 | int(self.lates > 0) << 2
        if offset == regmap.SLICE_LOAD:
            return UNCHECKED
        if offset == regmap.SLICE_OVERRUNS:
            return 0
        if offset == regmap.SLICE_LATES:
            return min(self.lates, 0xFFFF)
        if offset in (regmap.SLICE_LOCK, regmap.SLICE_LOCK + 1):
            first = 32 * (offset - regmap.SLICE_LOCK)
            return sum(int(self.lock[first + n]) << n for n in range(32))
        if offset in (regmap.SLICE_ENABLE, regmap.SLICE_ENABLE + 1):
            return (self.enable >> (32 * (offset - regmap.SLICE_ENABLE))) & 0xFFFFFFFF
        if offset == regmap.SLICE_CONTROL:
            raise CaseError("CONTROL is write-only")
        if regmap.SLICE_GAIN <= offset < regmap.SLICE_COEF:
            index = offset - regmap.SLICE_GAIN
            return self.gain_words[index >> 4][index & 15]
        if offset >= regmap.SLICE_COEF:
            index = offset - regmap.SLICE_COEF
            lane = self.coef_lanes[index >> 5][index & 31]
            if lane is None:
                raise CaseError("read of a coefficient never written or cleared")
            return lane
        return 0


# ============================================================================
# Engine
# ============================================================================

class Engine:
    def __init__(self, variant, meter_after_mute=False):
        self.variant = variant
        self.meter_after_mute = meter_after_mute
        self.slices = [Slice() for _ in range(NUM_SLICES)]
        self.outputs = []
        self.levels = []
        self.reads = {}
        self.passes = []
        self.reset()

    # Engine reset: everything but the coefficients
    def reset(self):
        for unit in self.slices:
            unit.reset()
        self.shift = [0] * NUM_BUSES
        self.meters = [PeakMeter() for _ in range(NUM_BUSES)]
        self.mute = 0
        self.transfer_mute = 0
        self.frames = 0
        self.pingpong = {}
        self.psums = {}

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------
    def write(self, addr, data):
        region, offset = regmap.split(addr)
        if region == regmap.SPINE_REGION:
            if regmap.SPINE_SHIFT <= offset < regmap.SPINE_SHIFT + NUM_BUSES:
                self.shift[offset - regmap.SPINE_SHIFT] = data & 7
            elif regmap.SPINE_METER <= offset < regmap.SPINE_METER + NUM_BUSES:
                self.meters[offset - regmap.SPINE_METER].clear()
            elif offset == regmap.SPINE_MUTE:
                self.mute = data & 0xFFFFFFFF
        elif 1 <= region <= NUM_SLICES:
            self.slices[region - 1].write(offset, data)
        elif region == regmap.BROADCAST_REGION:
            for unit in self.slices:
                unit.write(offset, data)

    def read(self, addr):
        region, offset = regmap.split(addr)
        if region == regmap.SPINE_REGION:
            if offset == regmap.SPINE_ID:
                return regmap.ENGINE_ID
            if offset == regmap.SPINE_STATUS:
                return 0x1FF
            if offset == regmap.SPINE_FRAMES:
                return self.frames & 0xFFFFFFFF
            if offset == regmap.SPINE_MUTE:
                return self.mute
            if regmap.SPINE_SHIFT <= offset < regmap.SPINE_SHIFT + NUM_BUSES:
                return self.shift[offset - regmap.SPINE_SHIFT]
            if regmap.SPINE_METER <= offset < regmap.SPINE_METER + NUM_BUSES:
                return self.meters[offset - regmap.SPINE_METER].register()
            return 0
        # No pass has ended before the first frame after rst_n, so both
        # fields of LOAD still hold their reset value of zero
        in_slice = 1 <= region <= NUM_SLICES or region == regmap.BROADCAST_REGION
        if in_slice and offset == regmap.SLICE_LOAD and self.frames == 0:
            return 0
        if 1 <= region <= NUM_SLICES:
            return self.slices[region - 1].read(offset)
        if region == regmap.BROADCAST_REGION:
            return self.slices[0].read(offset)
        return 0

    # ------------------------------------------------------------------------
    # Datapath events
    # ------------------------------------------------------------------------
    def arrival(self, beat):
        unit = self.slices[beat.input // SLICE_INPUTS]
        local = beat.input % SLICE_INPUTS
        if not unit.enabled(local):
            return

        slot = unit.next_slot[local]
        unit.next_slot[local] = (slot + 1) % HISTORY
        unit.history[local][slot] = signed(beat.sample, 24)

        last = unit.last_cut[local]
        late = last is not None and signed(beat.stamp - last, TIME_BITS) < 0
        if late:
            if self.variant.late_at_pass:
                unit.late_waiting[local] += 1
            else:
                unit.lates += 1
        if unit.servo[local].arrive(beat.stamp, slot):
            unit.lates += 1

    def frame_pass(self, seg, k, slice_index, local):
        unit = self.slices[slice_index]
        cut = cutoff(k)
        unit.last_cut[local] = cut
        unit.lates += unit.late_waiting[local]
        unit.late_waiting[local] = 0

        sample = 0
        if not unit.enabled(local):
            unit.servo[local].clear()
            unit.lock[local] = False
        else:
            result = unit.servo[local].frame_pass(cut)
            unit.lock[local] = result.lock
            if not result.silent:
                table = unit.coefficients()
                rows = [table[result.phase], table[(result.phase + 1) % PHASES]]
                if any(c is None for row in rows for c in row):
                    raise CaseError("pass uses a coefficient never written or cleared")
                sample = resample(table, unit.history[local], result.base,
                                  result.phase, result.fraction)
            self.passes.append((seg, k, slice_index, local, result))
        self.pingpong.setdefault(k, [[0] * SLICE_INPUTS for _ in range(NUM_SLICES)])
        self.pingpong[k][slice_index][local] = sample

    def mix(self, k):
        frame = self.pingpong.get(k)
        sums = []
        for s, unit in enumerate(self.slices):
            samples = frame[s] if frame else [0] * SLICE_INPUTS
            if any(samples):
                sums.append(partial_sums(samples, unit.gains()))
            else:
                sums.append([0] * NUM_BUSES)
        self.psums[k] = sums

    # MUTE is taken once a transfer, at bus 0. Release 1.3's meter sees the
    # bus ahead of the mute, release 1.4's sees a muted bus as zero.
    def output(self, seg, k, bus, cycle):
        total = sum(self.psums[k][s][bus] for s in range(NUM_SLICES))
        value, saturated = bus_output(total, self.shift[bus])
        if bus == 0:
            self.transfer_mute = self.mute
        muted = (self.transfer_mute >> bus) & 1
        if muted and self.meter_after_mute:
            self.meters[bus].update(0, False)
        else:
            self.meters[bus].update(value, saturated)
        self.levels.append((seg, cycle, bus, value, saturated))
        if muted:
            value = 0
        self.outputs.append((seg, cycle, bus, value & 0xFFFFFF))

    # ------------------------------------------------------------------------
    # One segment between engine resets
    # ------------------------------------------------------------------------
    def run_segment(self, seg, seg_end, beats, ops):
        events = []
        order = 0

        def push(time, priority, kind, payload):
            nonlocal order
            if time < seg_end:
                heapq.heappush(events, (time, priority, order, kind, payload))
                order += 1

        # The bursts of frames 0 and 1 carry frames -2 and -1, which have no data
        for k in (-2, -1):
            self.psums[k] = [[0] * NUM_BUSES for _ in range(NUM_SLICES)]
            for bus in range(NUM_BUSES):
                cycle = output_cycle(k, bus)
                push(cycle, 5, "out", (k, bus, cycle))

        k = 0
        while frame_start(k) < seg_end:
            push(frame_start(k), 0, "frame", k)
            for s in range(NUM_SLICES):
                for local in range(SLICE_INPUTS):
                    push(self.variant.pass_time(k, local), 3, "pass", (k, s, local))
            push(self.variant.mix_time(k), 4, "mix", k)
            for bus in range(NUM_BUSES):
                cycle = output_cycle(k, bus)
                push(cycle, 5, "out", (k, bus, cycle))
            k += 1

        for beat in beats:
            if beat.flags & HELD:
                continue
            if beat.time >= seg_end:
                raise CaseError(f"beat at {beat.time} after the end of segment {seg}")
            push(self.variant.arrival_time(beat), 2, "arrive", beat)

        for index, when, op in ops:
            push(when, 1, "reg", (index, op))

        while events:
            _, _, _, kind, payload = heapq.heappop(events)
            if kind == "frame":
                self.frames += 1
            elif kind == "pass":
                self.frame_pass(seg, *payload)
            elif kind == "mix":
                self.mix(payload)
            elif kind == "out":
                self.output(seg, *payload)
            elif kind == "arrive":
                self.arrival(payload)
            else:
                index, op = payload
                if op.kind in ("read", "read_reset"):
                    self.reads[index] = self.read(op.addr)
                else:
                    self.write(op.addr, op.data)


# Effect time of every access, as the variant places it in its window
def effect_times(scenario, variant):
    ops = scenario.ops
    times = {}
    segments = sorted({op.seg for op in ops})
    for seg in segments:
        members = [(n, op) for n, op in enumerate(ops) if op.seg == seg]
        latest = 0
        starts = {}
        for n, op in members:
            latest = max(latest, op.time)
            starts[n] = latest
        ends = {}
        soonest = None
        for n, op in reversed(members):
            if op.kind in ACCESSES:
                if op.deadline <= 0:
                    raise CaseError(f"operation {n} has no deadline")
                soonest = op.deadline if soonest is None else min(soonest, op.deadline)
            ends[n] = soonest
        for n, op in members:
            times[n] = ends[n] if variant.register_late else starts[n]
    return times


def run_variant(scenario, variant, meter_after_mute=False):
    engine = Engine(variant, meter_after_mute)
    ops = scenario.ops
    times = effect_times(scenario, variant)

    # Segment ends and accesses carried over an engine reset
    ends = {}
    carried = {}
    for n, op in enumerate(ops):
        if op.kind in SEGMENT_ENDS:
            if op.seg in ends:
                raise CaseError(f"segment {op.seg} ends twice")
            ends[op.seg] = op.time
        if op.kind in CARRIED:
            when = op.deadline if variant.register_late else 0
            carried[op.seg + 1] = (n, when, op)

    for seg in sorted(ends):
        seg_ops = []
        if seg in carried:
            seg_ops.append(carried[seg])
        for n, op in enumerate(ops):
            if op.seg == seg and op.kind in ACCESSES + ("write_regreset",):
                when = times.get(n, op.time)
                if op.kind == "write_regreset" and variant.register_late:
                    when = ops[n + 1].deadline
                seg_ops.append((n, when, op))
        seg_beats = [b for b in scenario.beats if b.seg == seg]
        engine.run_segment(seg, ends[seg], seg_beats, seg_ops)

        # A write acknowledged just after rst_n was performed before it
        final = [op for op in ops if op.seg == seg and op.kind in SEGMENT_ENDS][0]
        if final.kind == "write_reset_done":
            engine.write(final.addr, final.data)
        if seg != max(ends):
            engine.reset()

    for n, op in enumerate(ops):
        if op.kind in ("read", "read_reset") and n not in engine.reads:
            raise CaseError(f"{scenario.name}: read {n} falls after the end of its segment")
    return engine


def run(scenario, variants=VARIANTS, meter_after_mute=False):
    results = [run_variant(scenario, v, meter_after_mute) for v in variants]
    first = results[0]
    for other, variant in zip(results[1:], variants[1:]):
        if other.outputs != first.outputs:
            for a, b in zip(first.outputs, other.outputs):
                if a != b:
                    raise CaseError(f"{scenario.name}: output depends on timing "
                                    f"({variant.name}): {a} against {b}")
            raise CaseError(f"{scenario.name}: output count depends on timing")
        for n, value in first.reads.items():
            if other.reads.get(n) != value:
                op = scenario.ops[n]
                raise CaseError(f"{scenario.name}: read {n} of {op.addr:#06x} at "
                                f"{op.seg}:{op.time} depends on timing ({variant.name}): "
                                f"{value} against {other.reads.get(n)}")
    return first
