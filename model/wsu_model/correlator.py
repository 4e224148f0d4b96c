"""Sign-select preamble correlator with power-of-two averaging."""

from dataclasses import dataclass

import numpy as np

LAGS = 16


@dataclass
class Detection:
    window: int
    powers: list          # Q(l) at each lag of the window
    peak_lag: int         # 0..31, T/2 samples from the first captured sample
    peak_power: int
    detected: bool


def effective_avg_log2(avg_log2, long_sequence):
    """K x L stays at most 625 symbols."""
    limit = 1 if long_sequence else 2
    return min(avg_log2, limit)


def sign_sequences(chips, count):
    length = chips.size
    n = np.arange(count)
    sign_x = 1 - 2 * chips[n % length]
    sign_y = 1 - 2 * chips[(n + length // 2) % length]
    return sign_x, sign_y


def correlate(samples, chips, window, avg_log2, threshold, long_sequence=None):
    """Q(l) at the 16 lags of one window, the peak and the detection flag."""
    length = chips.size
    if long_sequence is None:
        long_sequence = length == 255
    shift = effective_avg_log2(avg_log2, long_sequence)
    periods = 1 << shift
    sign_x, sign_y = sign_sequences(chips, length)
    components = [samples[f].astype(np.int64) for f in range(4)]
    signs = (sign_x, sign_x, sign_y, sign_y)
    powers = []
    for lag in range(window * LAGS, window * LAGS + LAGS):
        total = 0
        for period in range(periods):
            index = lag + 2 * (period * length + np.arange(length))
            for component, sign in zip(components, signs):
                value = int(np.dot(sign, component[index]))
                total += value * value
        powers.append(min((total >> shift) >> 16, 65535))
    best = int(np.argmax(powers))
    peak = powers[best]
    return Detection(window=window, powers=powers, peak_lag=window * LAGS + best,
                     peak_power=peak, detected=peak >= threshold)


def clean_peak(amplitude, length):
    """Q of a clean preamble of the given amplitude per component at its own lag."""
    return (4 * (length * amplitude) ** 2) >> 16
