# ----------------------------------------------------------------------------
# crosspoint.py : per-slice gain products and partial bus sums
# ----------------------------------------------------------------------------
from timebase import NUM_BUSES, SLICE_INPUTS

PSUM_BITS = 48


def product(sample, gain):
    return (sample * gain + 2) >> 2


# samples[i] of one slice, gains[i][b]
def partial_sums(samples, gains):
    sums = []
    for bus in range(NUM_BUSES):
        total = 0
        for i in range(SLICE_INPUTS):
            if samples[i]:
                total += product(samples[i], gains[i][bus])
        assert -(1 << (PSUM_BITS - 1)) <= total < 1 << (PSUM_BITS - 1)
        sums.append(total)
    return sums
