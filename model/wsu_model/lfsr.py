"""Preamble m-sequence from the configured Fibonacci LFSR."""

import numpy as np


def stages(long_sequence):
    return 8 if long_sequence else 7


def sequence_length(long_sequence):
    return (1 << stages(long_sequence)) - 1


def m_sequence(taps, seed, long_sequence, count=None):
    """Chips c[n] (0 or 1): c[n] = seed[n] for n < m, then c[n+m] = XOR of c[n+i] where taps[i] = 1."""
    m = stages(long_sequence)
    if seed & ((1 << m) - 1) == 0:
        raise ValueError("LFSR seed must be nonzero")
    count = sequence_length(long_sequence) if count is None else count
    chips = [(seed >> n) & 1 for n in range(m)]
    while len(chips) < count:
        n = len(chips) - m
        bit = 0
        for i in range(m):
            if (taps >> i) & 1:
                bit ^= chips[n + i]
        chips.append(bit)
    return np.array(chips[:count], dtype=np.int64)


def is_maximal(taps, long_sequence, seed=1):
    """True when the sequence first repeats its starting state after 2^m - 1 chips."""
    m = stages(long_sequence)
    length = sequence_length(long_sequence)
    chips = m_sequence(taps, seed, long_sequence, 2 * length + m)
    start = tuple(chips[:m])
    for period in range(1, length + 1):
        if tuple(chips[period:period + m]) == start:
            return period == length
    return False
