# ----------------------------------------------------------------------------
# resampler.py : polyphase filter, interpolation and output format
# ----------------------------------------------------------------------------
from timebase import signed

TAPS = 32
PHASES = 64
HISTORY = 64
SAMPLE_BITS = 28


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# Coefficient of a 32-bit lane: the low 24 bits, two's complement
def lane_coefficient(lane):
    return signed(lane, 24)


def phase_sum(taps, history, newest):
    return sum(taps[j] * history[(newest - j) % HISTORY] for j in range(TAPS))


# coefficients[p][j] signed, history[slot] signed 24-bit samples
def resample(coefficients, history, base, phase, fraction):
    lower = phase_sum(coefficients[phase], history, base)
    if phase < PHASES - 1:
        upper = phase_sum(coefficients[phase + 1], history, base)
    else:
        upper = phase_sum(coefficients[0], history, base + 1)

    low_part = lower >> 18
    high_part = upper >> 18
    step = high_part - low_part
    value = low_part + ((step * fraction) >> 10)
    return saturate((value + 8) >> 4, SAMPLE_BITS)
