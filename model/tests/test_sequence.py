import numpy as np
import pytest

from wsu_model.correlator import clean_peak, correlate, effective_avg_log2
from wsu_model.lfsr import is_maximal, m_sequence


@pytest.mark.parametrize("taps, long_sequence", [(0x41, False), (0x71, True)])
def test_examples_are_maximal(taps, long_sequence):
    assert is_maximal(taps, long_sequence)


def test_short_polynomial_is_not_maximal():
    assert is_maximal(0x09, False)
    assert not is_maximal(0x01, False)
    assert not is_maximal(0x7F, False)


def test_recurrence_of_the_example():
    chips = m_sequence(0x41, 0x5A, False, 300)
    seed_bits = [(0x5A >> n) & 1 for n in range(7)]
    assert list(chips[:7]) == seed_bits
    for n in range(300 - 7):
        assert chips[n + 7] == chips[n + 6] ^ chips[n]


def test_balance_and_period():
    chips = m_sequence(0x71, 0x01, True, 2 * 255)
    assert chips[:255].sum() == 128
    assert np.array_equal(chips[:255], chips[255:])


def test_zero_seed_refused():
    with pytest.raises(ValueError):
        m_sequence(0x41, 0x80, False)


def test_averaging_limits():
    assert [effective_avg_log2(v, False) for v in range(4)] == [0, 1, 2, 2]
    assert [effective_avg_log2(v, True) for v in range(4)] == [0, 1, 1, 1]


@pytest.mark.parametrize("long_sequence, expected", [(False, 9072), (True, 36576)])
def test_clean_peak_figures(long_sequence, expected):
    assert clean_peak(96, 255 if long_sequence else 127) == expected
    chips = m_sequence(0x71 if long_sequence else 0x41, 1, long_sequence)
    length = chips.size
    lag = 5
    n = np.arange(640)
    sign_x = 1 - 2 * chips[n % length]
    sign_y = 1 - 2 * chips[(n + length // 2) % length]
    samples = np.zeros((4, 1280), dtype=np.int64)
    samples[0, lag + 2 * n[:637]] = 96 * sign_x[:637]
    samples[1, lag + 2 * n[:637]] = 96 * sign_x[:637]
    samples[2, lag + 2 * n[:637]] = 96 * sign_y[:637]
    samples[3, lag + 2 * n[:637]] = -96 * sign_y[:637]
    detection = correlate(samples, chips, 0, 3, expected, long_sequence)
    assert detection.peak_lag == lag
    assert detection.peak_power == expected
    assert detection.detected
    assert correlate(samples, chips, 0, 3, expected + 1, long_sequence).detected is False


def test_peak_ties_take_the_smallest_lag():
    chips = m_sequence(0x41, 1, False)
    samples = np.zeros((4, 1280), dtype=np.int64)
    detection = correlate(samples, chips, 1, 0, 0)
    assert detection.peak_lag == 16
    assert detection.detected
