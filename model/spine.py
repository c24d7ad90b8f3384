# ----------------------------------------------------------------------------
# spine.py : bus sum, shift, saturation and peak meter
# ----------------------------------------------------------------------------
from resampler import saturate

SUM_BITS = 51
OUT_BITS = 24
CODE_LIMIT = 15


# Returns the bus sample and whether saturation changed it
def bus_output(total, shift):
    assert -(1 << (SUM_BITS - 1)) <= total < 1 << (SUM_BITS - 1)
    shifted = (total + (1 << (11 + shift))) >> (12 + shift)
    value = saturate(shifted, OUT_BITS)
    return value, value != shifted


def meter_code(sample):
    magnitude = sample if sample >= 0 else ~sample
    return min(CODE_LIMIT, (OUT_BITS - 1) - magnitude.bit_length())


class PeakMeter:
    def __init__(self):
        self.latest = CODE_LIMIT
        self.peak = CODE_LIMIT
        self.saturated = False

    def update(self, sample, saturated):
        code = meter_code(sample)
        self.latest = code
        self.peak = min(self.peak, code)
        self.saturated = self.saturated or saturated

    def clear(self):
        self.peak = CODE_LIMIT
        self.saturated = False

    def register(self):
        return self.latest | self.peak << 4 | int(self.saturated) << 8
