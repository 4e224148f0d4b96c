"""Two's-complement conversions for the state word and the captured samples."""

import numpy as np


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
