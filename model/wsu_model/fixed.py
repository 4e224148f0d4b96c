"""Two's-complement helpers shared by the datapath units."""

import numpy as np


def wrap(value, bits):
    """Keep the low bits of a signed value, as a register of that width does."""
    half = 1 << (bits - 1)
    return ((int(value) + half) % (1 << bits)) - half


def wrap_unsigned(value, bits):
    return int(value) % (1 << bits)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, int(value)))


def shift_right(value, shift):
    """Arithmetic right shift (floor), as hardware does."""
    return int(value) >> shift


def round_shift(value, shift):
    """Right shift with round half up."""
    if shift == 0:
        return int(value)
    return (int(value) + (1 << (shift - 1))) >> shift


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def from_unsigned(value, bits):
    value = int(value) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def quantize(samples, bits=8):
    """Round real samples to signed integers with saturation."""
    high = (1 << (bits - 1)) - 1
    return np.clip(np.rint(samples), -high - 1, high).astype(np.int64)
