# ============================================================================
# tables.py : warp table contents for the sensor head
# ============================================================================

import math

BEAMS = 128
COLUMNS = 4096

ROW_MIN = -32768
ROW_MAX = 32767


# ----------------------------------------------------------------------------
# Beam geometry
# ----------------------------------------------------------------------------

def beam_elevation_degrees(beam):
    # Beams are a little denser near the middle of the fan
    x = beam / (BEAMS - 1)
    return -25.0 + 40.0 * x + 1.2 * math.sin(2.0 * math.pi * x)


def beam_elevation_units(beam):
    return beam_elevation_degrees(beam) / 360.0 * 65536.0


def beam_z_offset(beam):
    return int(round(4.0 * math.cos(0.37 * beam)))


def beam_r_offset(beam):
    return (beam % 5) - 2


# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------

def to_u16(value):
    return value & 0xFFFF


def from_s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ----------------------------------------------------------------------------
# Beam direction table
# ----------------------------------------------------------------------------

def beam_direction_word(beam):
    angle = math.radians(beam_elevation_degrees(beam))
    sin_el = int(round(16384.0 * math.sin(angle)))
    cos_el = int(round(16384.0 * math.cos(angle)))
    return (to_u16(sin_el)
            | to_u16(cos_el) << 16
            | to_u16(beam_z_offset(beam)) << 32
            | to_u16(beam_r_offset(beam)) << 48)


# ----------------------------------------------------------------------------
# Azimuth sine table
# ----------------------------------------------------------------------------

def azimuth_pair(column):
    angle = 2.0 * math.pi * column / COLUMNS
    return (int(round(32768.0 * math.sin(angle))),
            int(round(32768.0 * math.cos(angle))))


def azimuth_sine_word(index):
    sin_even, cos_even = azimuth_pair(2 * index)
    sin_odd, cos_odd = azimuth_pair(2 * index + 1)
    return sin_even | cos_even << 16 | sin_odd << 32 | cos_odd << 48


# ----------------------------------------------------------------------------
# Elevation to row table
# ----------------------------------------------------------------------------

def row_of_elevation(elevation):
    knots = [beam_elevation_units(b) for b in range(BEAMS)]
    if elevation <= knots[0]:
        low = 0
    elif elevation >= knots[-1]:
        low = BEAMS - 2
    else:
        low = 0
        while knots[low + 1] < elevation:
            low += 1
    span = knots[low + 1] - knots[low]
    return low + (elevation - knots[low]) / span


def clamp_row(value):
    return max(ROW_MIN, min(ROW_MAX, value))


def elevation_row_word(index):
    start = 128 * (index - 64)
    row0 = clamp_row(int(round(256.0 * row_of_elevation(start))))
    row_end = clamp_row(int(round(256.0 * row_of_elevation(start + 128))))
    slope = row_end - row0
    return to_u16(row0) | to_u16(slope) << 16


# ----------------------------------------------------------------------------
# Whole tables
# ----------------------------------------------------------------------------

TABLE_BEAM = 0
TABLE_AZIMUTH = 1
TABLE_ELEVATION = 2

TABLE_WORDS = {TABLE_BEAM: 128, TABLE_AZIMUTH: 256, TABLE_ELEVATION: 128}


def build_tables():
    return {
        TABLE_BEAM: [beam_direction_word(b) for b in range(128)],
        TABLE_AZIMUTH: [azimuth_sine_word(i) for i in range(256)],
        TABLE_ELEVATION: [elevation_row_word(i) for i in range(128)],
    }
