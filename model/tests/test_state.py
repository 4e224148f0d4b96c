import numpy as np

from wsu_model.lane import gain_step, offset_after_detection, pack_gains, unpack_gains, default_gains
from wsu_model.state import LaneState, cold_state


def test_pack_round_trip():
    rng = np.random.default_rng(7)
    taps = [complex(int(a), int(b)) for a, b in rng.integers(-8192, 8192, size=(20, 2))]
    state = LaneState(taps=taps, timing_offset=37, timing_fraction=1000, timing_rate=-1234,
                      carrier_phase=0xBEEF, carrier_freq=-22470, valid=1, refine_count=99, flags=0x1D)
    word = state.pack()
    assert word < 1 << 640
    assert LaneState.unpack(word) == state


def test_field_positions():
    state = LaneState(timing_offset=1, timing_fraction=2, timing_rate=-1, carrier_phase=3,
                      carrier_freq=4, valid=1, refine_count=5, flags=6)
    state.taps[19] = complex(-1, 1)
    word = state.pack()
    assert (word >> 560) & 0xFFFF == (1 << 10) | 2
    assert (word >> 576) & 0xFFFF == 0xFFFF
    assert (word >> 592) & 0xFFFF == 3
    assert (word >> 608) & 0xFFFF == 4
    assert (word >> 624) & 1 == 1
    assert (word >> 625) & 0x7F == 5
    assert (word >> 632) & 0xFF == 6
    assert (word >> (28 * 19)) & 0xFFFFFFF == 0x3FFF | (1 << 14)


def test_cold_state():
    state = cold_state(0x2A55, 0xFF00, 4096)
    word = state.pack()
    assert state.tap("XX", 2) == 4096 and state.tap("YY", 2) == 4096
    assert sum(1 for tap in state.taps if tap != 0) == 2
    assert (word >> 560) & 0xFFFF == 0x2A55
    assert state.timing_rate == 0 and state.carrier_phase == 0
    assert (word >> 608) & 0xFFFF == 0xFF00
    assert state.refine_count == 0


def test_gain_table_round_trip():
    table = default_gains()
    assert unpack_gains(pack_gains(table)) == table
    assert pack_gains(table) < 1 << 240


def test_gain_steps_follow_whole_beats():
    assert [gain_step(n, 2) for n in (0, 159, 160, 319, 320, 480, 639)] == [0, 0, 1, 1, 2, 3, 3]
    # at W = 3 beat 53 ends at symbol 161, and the step changes with beat 54 (symbol 162)
    assert [gain_step(n, 3) for n in (159, 161, 162)] == [0, 0, 1]


def test_offset_rule_keeps_the_timing_parity():
    assert offset_after_detection(7, 1) == 7
    assert offset_after_detection(7, 0) == 6
    assert offset_after_detection(6, -2) == 6
    assert offset_after_detection(0, 1) == 1
    assert offset_after_detection(0, 0) == 0
