"""Sign-select preamble correlator with segment powers and power-of-two averaging."""

from dataclasses import dataclass

import numpy as np

LAGS = 16
SAMPLE_SHIFT = 1          # low bits of each component left out of the sums
SEGMENT = 16              # symbols summed coherently before the power is taken
MAGNITUDE_SHIFT = 4       # low bits of a segment sum dropped before squaring
SQUARE_SHIFT = 3          # low bits of each square dropped before the sum
TERM_MAX = 127 >> SAMPLE_SHIFT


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


def segment_energy(products):
    """Sum of M^2 >> 3 over the segments of one component's sign-selected terms."""
    starts = np.arange(0, products.size, SEGMENT)
    sums = np.add.reduceat(products, starts)
    magnitudes = np.abs(sums) >> MAGNITUDE_SHIFT
    return int(np.sum((magnitudes * magnitudes) >> SQUARE_SHIFT))


def sign_select(sign, values):
    """Sign-selected terms of the shortened components; a negated minimum is taken as the maximum."""
    values = values >> SAMPLE_SHIFT
    return np.where(sign < 0, np.minimum(-values, TERM_MAX), values)


def lag_power(samples, sign_x, sign_y, lag, shift):
    """Q of one lag, lag counted in T/2 samples from the first captured sample."""
    index = lag + 2 * np.arange(sign_x.size)
    signs = (sign_x, sign_x, sign_y, sign_y)
    energy = 0
    for component, sign in zip(samples, signs):
        energy += segment_energy(sign_select(sign, component[index].astype(np.int64)))
    return energy >> shift


def correlate(samples, chips, window, avg_log2, threshold, long_sequence=None):
    """Q(l) at the 16 lags of one window, the peak and the detection flag."""
    length = chips.size
    if long_sequence is None:
        long_sequence = length == 255
    shift = effective_avg_log2(avg_log2, long_sequence)
    sign_x, sign_y = sign_sequences(chips, length << shift)
    powers = [lag_power(samples, sign_x, sign_y, lag, shift)
              for lag in range(window * LAGS, window * LAGS + LAGS)]
    best = int(np.argmax(powers))
    peak = powers[best]
    return Detection(window=window, powers=powers, peak_lag=window * LAGS + best,
                     peak_power=peak, detected=peak >= threshold)


def clean_peak(amplitude, length, avg_log2):
    """Q of a clean preamble of the given amplitude per component at its own lag."""
    shift = effective_avg_log2(avg_log2, length == 255)
    span = length << shift
    energy = 0
    for start in range(0, span, SEGMENT):
        magnitude = (min(SEGMENT, span - start) * (amplitude >> SAMPLE_SHIFT)) >> MAGNITUDE_SHIFT
        energy += 4 * ((magnitude * magnitude) >> SQUARE_SHIFT)
    return energy >> shift
