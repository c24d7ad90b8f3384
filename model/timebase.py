# ----------------------------------------------------------------------------
# timebase.py : engine time base, frame starts and cutoffs
# ----------------------------------------------------------------------------

TIME_BITS = 31
TIME_MASK = (1 << TIME_BITS) - 1

FIRST_FRAME = 1024
CUTOFF_LAG = 1024
FRAME_SHORT = 5208
RESET_PIPE_STAGES = 3
FRAME_PIPE_STAGES = 3
OUT_STAGES = 7

NUM_SLICES = 8
SLICE_INPUTS = 64
NUM_INPUTS = NUM_SLICES * SLICE_INPUTS
NUM_BUSES = 32


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def frame_length(k):
    return FRAME_SHORT + 1 if k % 3 == 2 else FRAME_SHORT


# Unwrapped start of frame k, in cycles after the time base's zero
def frame_start(k):
    return FIRST_FRAME + FRAME_SHORT * k + k // 3


def cutoff(k):
    return wrap(frame_start(k) - CUTOFF_LAG, TIME_BITS)


def output_cycle(k, bus):
    return frame_start(k + 2) + FRAME_PIPE_STAGES + 1 + OUT_STAGES + bus


# Last frame started at or before cycle t (-1 before frame 0)
def frame_at(t):
    if t < FIRST_FRAME:
        return -1
    k = (t - FIRST_FRAME) // (FRAME_SHORT + 1)
    while frame_start(k + 1) <= t:
        k += 1
    return k


# in_epoch in the cycle t after a release of rst_n. A release under
# scan_mode restarts the count without the pulse, which then comes only
# at the wrap.
def epoch(t, scan_release=False):
    return wrap(t, TIME_BITS) == 0 and (t > 0 or not scan_release)
