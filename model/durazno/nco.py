import math

import numpy as np

SAMPLE_RATE = 8.192e6
CHIP_RATE = 1.023e6
L1_FREQUENCY = 1575.42e6
PHASE_ONE = 1 << 32
MASK32 = PHASE_ONE - 1

# local oscillator by sector phase[31:29]
SECTOR_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SECTOR_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

# table angle inside its sector, 2^-12 cycle
SECTOR_ANGLE_EVEN = 302
SECTOR_ANGLE_ODD = 210

# tangent weight of an offset o from -302 to 301, at index o + 302
OFFSET_LOW = -SECTOR_ANGLE_EVEN
OFFSET_HIGH = 511 - SECTOR_ANGLE_ODD
TANGENT_TABLE = np.array([round(256 * math.tan(2 * math.pi * offset / 4096))
                          for offset in range(OFFSET_LOW, OFFSET_HIGH + 1)], dtype=np.int64)


def to_signed32(value):
    value = int(value) & MASK32
    return value - PHASE_ONE if value & 0x80000000 else value


def to_unsigned32(value):
    return int(value) & MASK32


def carrier_rate(frequency_hz):
    """Carrier NCO rate word for a frequency, rounded to the nearest step."""
    return to_unsigned32(round(frequency_hz / SAMPLE_RATE * PHASE_ONE))


def carrier_frequency(rate):
    return to_signed32(rate) * SAMPLE_RATE / PHASE_ONE


def code_rate(doppler_hz=0.0):
    chips_per_second = CHIP_RATE * (1.0 + doppler_hz / L1_FREQUENCY)
    return to_unsigned32(round(chips_per_second / SAMPLE_RATE * PHASE_ONE))


def phase_word(cycles):
    """Fraction of a cycle (or chip) as a 32-bit phase word."""
    return int(np.floor((cycles % 1.0) * PHASE_ONE)) & MASK32


def phase_sequence(phase, rate, count):
    """Phase before each of count steps, and the phase after the last."""
    steps = np.arange(count + 1, dtype=np.uint64)
    totals = np.uint64(phase) + steps * np.uint64(to_unsigned32(rate))
    phases = (totals & np.uint64(MASK32)).astype(np.int64)
    return phases[:-1], int(phases[-1])


def carry_counts(phase, rate, count):
    """Carries out of bit 31 before each sample, and the total after count samples."""
    steps = np.arange(count + 1, dtype=np.uint64)
    totals = np.uint64(phase) + steps * np.uint64(to_unsigned32(rate))
    carries = (totals >> np.uint64(32)).astype(np.int64)
    return carries[:-1], int(carries[-1])


def local_oscillator(phases):
    sectors = (np.asarray(phases, dtype=np.int64) >> 29) & 7
    return SECTOR_COS[sectors], SECTOR_SIN[sectors]


def sector_offset(phases):
    """Phase against the angle of its sector's oscillator, in 2^-12 cycle."""
    phases = np.asarray(phases, dtype=np.int64)
    inside = (phases >> 20) & 0x1FF
    return inside - np.where((phases >> 29) & 1, SECTOR_ANGLE_ODD, SECTOR_ANGLE_EVEN)


def tangent_weight(offsets):
    """round(256 tan(o)) of an offset from the oscillator angle, 8 bits signed."""
    return TANGENT_TABLE[np.asarray(offsets, dtype=np.int64) - OFFSET_LOW]
