# ----------------------------------------------------------------------------
# regmap.py : register addresses of the spine and the slices
# ----------------------------------------------------------------------------

ENGINE_ID = 0x4D495831

# Regions
SPINE_REGION = 0
BROADCAST_REGION = 15

# Spine offsets
SPINE_ID = 0x000
SPINE_STATUS = 0x001
SPINE_FRAMES = 0x002
SPINE_MUTE = 0x003
SPINE_SHIFT = 0x040
SPINE_METER = 0x080

# Slice offsets
SLICE_STATUS = 0x000
SLICE_LOAD = 0x001
SLICE_OVERRUNS = 0x002
SLICE_LATES = 0x003
SLICE_LOCK = 0x004
SLICE_ENABLE = 0x006
SLICE_CONTROL = 0x008
SLICE_GAIN = 0x400
SLICE_COEF = 0x800

CLEAR_COEF = 0x1


def address(region, offset):
    return region << 12 | offset


def slice_region(slice_index):
    return 1 + slice_index


def spine(offset):
    return address(SPINE_REGION, offset)


def broadcast(offset):
    return address(BROADCAST_REGION, offset)


def gain_offset(local_input, bus):
    return SLICE_GAIN + 16 * local_input + (bus >> 1)


def coef_offset(phase, tap):
    return SLICE_COEF + 32 * phase + tap


# Region of an address whose bits 31 to 16 are not all zero: unmapped
UNMAPPED_REGION = -1


def split(addr):
    if addr >> 16:
        return UNMAPPED_REGION, addr & 0xFFF
    return (addr >> 12) & 0xF, addr & 0xFFF
