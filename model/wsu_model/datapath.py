"""Interpolator, timing loop, 2x2 equalizer and carrier loop of the lane."""

from dataclasses import dataclass

import numpy as np

from .fixed import round_shift, saturate, wrap, wrap_unsigned
from .state import (CENTRE_TAP, FRACTION_BITS, TAP_BITS, TAP_COUNT,
                    TAPS_PER_FILTER, LaneState)

# Internal scales
FRAC_BITS = 24                 # timing fraction accumulator, T/2 sample x 2^24
RATE_EXTRA_BITS = 4            # rate integrator below the 2^24 state scale
PHASE_BITS = 24                # carrier phase accumulator, turns x 2^24
FREQ_EXTRA_BITS = 8            # frequency integrator below the 2^20 state scale
SAMPLE_FRACTION = 2            # fractional bits on interpolator output
TAP_ONE_BITS = 12
LEVEL_ONE = 16 << SAMPLE_FRACTION   # 16QAM inner level at the equalizer output
SINE_BITS = 12
SINE_ADDRESS_BITS = 10
GAIN_OFF = 15


@dataclass
class Gains:
    timing_kp: int = GAIN_OFF
    timing_ki: int = GAIN_OFF
    eq_mu: int = GAIN_OFF
    carrier_kp: int = GAIN_OFF
    carrier_ki: int = GAIN_OFF

    @classmethod
    def from_entry(cls, entry):
        return cls(timing_kp=entry & 0xF, timing_ki=(entry >> 4) & 0xF,
                   eq_mu=(entry >> 8) & 0xF, carrier_kp=(entry >> 12) & 0xF,
                   carrier_ki=(entry >> 16) & 0xF)

    def entry(self):
        return (self.timing_kp | (self.timing_ki << 4) | (self.eq_mu << 8)
                | (self.carrier_kp << 12) | (self.carrier_ki << 16))


def gain_shift(value, shift):
    """Loop gain as a right shift; 15 switches the path off."""
    if shift >= GAIN_OFF:
        return 0
    return value >> shift


def sine_table():
    angles = 2 * np.pi * np.arange(1 << SINE_ADDRESS_BITS) / (1 << SINE_ADDRESS_BITS)
    scale = (1 << (SINE_BITS - 1)) - 1
    return (np.rint(np.cos(angles) * scale).astype(int).tolist(),
            np.rint(np.sin(angles) * scale).astype(int).tolist())


COSINE, SINE = sine_table()


def interpolate(x_m1, x_0, x_1, x_2, mu):
    """Cubic Lagrange interpolation at mu / 2^10 past x_0, with SAMPLE_FRACTION bits out."""
    c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    c2 = 3 * x_m1 - 6 * x_0 + 3 * x_1
    c1 = -2 * x_m1 - 3 * x_0 + 6 * x_1 - x_2
    c0 = 6 * x_0
    value = ((c3 * mu + (c2 << 10)) * mu + (c1 << 20)) * mu + (c0 << 30)
    # value = 6 * 2^30 * y; take y with SAMPLE_FRACTION bits, rounded
    scaled = value << SAMPLE_FRACTION
    divisor = 6 << 30
    return (scaled + divisor // 2) // divisor


def slice_level(value):
    """Nearest 16QAM level (-3, -1, 1, 3) x LEVEL_ONE on one axis."""
    if value >= 2 * LEVEL_ONE:
        return 3 * LEVEL_ONE
    if value >= 0:
        return LEVEL_ONE
    if value >= -2 * LEVEL_ONE:
        return -LEVEL_ONE
    return -3 * LEVEL_ONE


class Datapath:
    """One lane's DSP units, symbol by symbol, with the loop delays of the hardware."""

    def __init__(self, timing_delay=2, equalizer_delay=4, carrier_delay=14):
        self.timing_delay = timing_delay
        self.equalizer_delay = equalizer_delay
        self.carrier_delay = carrier_delay
        self.load(LaneState())

    # STATE LOAD AND READ-BACK
    def load(self, state):
        self.taps = [complex(int(t.real), int(t.imag)) for t in state.taps]
        self.fraction = state.timing_fraction << (FRAC_BITS - FRACTION_BITS)
        self.rate = state.timing_rate << RATE_EXTRA_BITS
        self.phase = state.carrier_phase << (PHASE_BITS - 16)
        self.freq = state.carrier_freq << FREQ_EXTRA_BITS
        self.sample_steps = 0

    @property
    def timing_rate(self):
        return wrap(self.rate >> RATE_EXTRA_BITS, 16)

    @property
    def carrier_freq(self):
        return wrap(self.freq >> FREQ_EXTRA_BITS, 16)

    @property
    def timing_fraction(self):
        return (self.fraction >> (FRAC_BITS - FRACTION_BITS)) & ((1 << FRACTION_BITS) - 1)

    @property
    def carrier_phase(self):
        return wrap_unsigned(self.phase >> (PHASE_BITS - 16), 16)

    def read_state(self, base):
        state = LaneState(**{k: getattr(base, k) for k in base.__dataclass_fields__})
        state.taps = list(self.taps)
        state.timing_fraction = self.timing_fraction
        state.timing_rate = self.timing_rate
        state.carrier_phase = self.carrier_phase
        state.carrier_freq = self.carrier_freq
        return state

    # FRACTION WITH SAMPLE STEPS
    def _normalize_fraction(self):
        one = 1 << FRAC_BITS
        while self.fraction >= one:
            self.fraction -= one
            self.sample_steps += 1
        while self.fraction < 0:
            self.fraction += one
            self.sample_steps -= 1

    # ONE PASS
    def run_pass(self, samples, start, symbols, enables, gains_at, last_sample=None):
        """Replay symbols from T/2 sample start; returns the per-symbol record."""
        timing_on, equalizer_on, carrier_on = enables
        length = samples.shape[1] if last_sample is None else last_sample + 1
        x_stream = samples[0] + 1j * samples[1]
        y_stream = samples[2] + 1j * samples[3]
        self.sample_steps = 0

        def sample(stream, index):
            if 0 <= index < length:
                value = stream[index]
                return int(value.real), int(value.imag)
            return 0, 0

        def interpolated(index, mu):
            out = []
            for stream in (x_stream, y_stream):
                pts = [sample(stream, index + d) for d in (-1, 0, 1, 2)]
                re = interpolate(pts[0][0], pts[1][0], pts[2][0], pts[3][0], mu)
                im = interpolate(pts[0][1], pts[1][1], pts[2][1], pts[3][1], mu)
                out.append(complex(re, im))
            return out

        timing_errors = [0] * (self.timing_delay + 1)
        carrier_errors = [0] * (self.carrier_delay + 1)
        tap_updates = []
        previous_on = None
        record = {"timing_error": [], "phase_error": [], "decisions": [], "outputs": [],
                  "derotated": [], "position": []}
        phase_at_start = self.phase
        freq_track = self.freq if carrier_on else None

        for n in range(symbols):
            gains = gains_at(n)
            mu = self.fraction >> (FRAC_BITS - FRACTION_BITS)
            base = start + 2 * n + self.sample_steps
            record["position"].append(base + self.fraction / (1 << FRAC_BITS))

            # INTERPOLATION, T/2 TAP LINE
            line = [interpolated(base + 2 - k, mu) for k in range(TAPS_PER_FILTER)]
            on_time = line[CENTRE_TAP]
            mid = line[CENTRE_TAP - 1]

            # GARDNER DETECTOR
            if previous_on is not None:
                error = 0
                prev_on, prev_mid = previous_on
                for p in range(2):
                    diff = prev_on[p] - on_time[p]
                    error += int(diff.real) * int(prev_mid[p].real) + int(diff.imag) * int(prev_mid[p].imag)
                timing_error = saturate(error >> 10, 12)
            else:
                timing_error = 0
            previous_on = (on_time, mid)
            record["timing_error"].append(timing_error)

            # EQUALIZER
            outputs = []
            for out in range(2):
                acc = 0j
                for inp in range(2):
                    filt = (out * 2 + inp) * TAPS_PER_FILTER
                    for k in range(TAPS_PER_FILTER):
                        acc += self.taps[filt + k] * line[k][inp]
                re = saturate(int(acc.real) >> TAP_ONE_BITS, 14)
                im = saturate(int(acc.imag) >> TAP_ONE_BITS, 14)
                outputs.append(complex(re, im))
            record["outputs"].append(outputs)

            # CARRIER DEROTATION AND SLICER
            address = (self.phase >> (PHASE_BITS - SINE_ADDRESS_BITS)) & ((1 << SINE_ADDRESS_BITS) - 1)
            cos_v, sin_v = COSINE[address], SINE[address]
            rotator = complex(cos_v, -sin_v)
            phase_error = 0
            errors = []
            decisions = []
            derotated = []
            for out in range(2):
                z = outputs[out] * rotator
                z = complex(int(z.real) >> (SINE_BITS - 1), int(z.imag) >> (SINE_BITS - 1))
                derotated.append(z)
                d = complex(slice_level(z.real), slice_level(z.imag))
                decisions.append(d)
                # Im(z * conj(d))
                phase_error += int(z.imag) * int(d.real) - int(z.real) * int(d.imag)
                # error rotated back to the equalizer output
                e = (d - z) * complex(cos_v, sin_v)
                errors.append(complex(int(e.real) >> (SINE_BITS - 1), int(e.imag) >> (SINE_BITS - 1)))
            phase_error = saturate(phase_error >> 8, 12)
            record["phase_error"].append(phase_error)
            record["derotated"].append(derotated)
            record["decisions"].append(decisions)

            # EQUALIZER UPDATE, DELAYED
            if equalizer_on:
                tap_updates.append((errors, line))
                if len(tap_updates) > self.equalizer_delay:
                    old_errors, old_line = tap_updates.pop(0)
                    self._update_taps(old_errors, old_line, gains.eq_mu)

            # CARRIER LOOP, DELAYED
            carrier_errors.append(phase_error)
            delayed = carrier_errors.pop(0)
            if carrier_on:
                self.freq = wrap(self.freq + gain_shift(delayed << 12, gains.carrier_ki), 16 + FREQ_EXTRA_BITS)
                step = (self.freq >> (20 + FREQ_EXTRA_BITS - PHASE_BITS)) + gain_shift(delayed << 16, gains.carrier_kp)
                self.phase = wrap_unsigned(self.phase + step, PHASE_BITS)

            # TIMING LOOP, DELAYED
            timing_errors.append(timing_error)
            delayed = timing_errors.pop(0)
            if timing_on:
                self.rate = wrap(self.rate + gain_shift(delayed << 12, gains.timing_ki), 16 + RATE_EXTRA_BITS)
                self.fraction += (self.rate >> RATE_EXTRA_BITS) + gain_shift(delayed << 16, gains.timing_kp)
                self._normalize_fraction()

        return record

    def _update_taps(self, errors, line, mu_shift):
        if mu_shift >= GAIN_OFF:
            return
        high = (1 << (TAP_BITS - 1)) - 1
        for out in range(2):
            for inp in range(2):
                filt = (out * 2 + inp) * TAPS_PER_FILTER
                for k in range(TAPS_PER_FILTER):
                    grad = errors[out] * line[k][inp].conjugate()
                    step_re = round_shift(int(grad.real), mu_shift + 4)
                    step_im = round_shift(int(grad.imag), mu_shift + 4)
                    tap = self.taps[filt + k]
                    self.taps[filt + k] = complex(max(-high - 1, min(high, int(tap.real) + step_re)),
                                                  max(-high - 1, min(high, int(tap.imag) + step_im)))

    # REWIND
    def rewind(self, processed, timing_on, carrier_on):
        if timing_on:
            self.fraction -= processed * (self.rate >> RATE_EXTRA_BITS)
            self._normalize_fraction()
        if carrier_on:
            step = processed * (self.freq >> (20 + FREQ_EXTRA_BITS - PHASE_BITS))
            self.phase = wrap_unsigned(self.phase - step, PHASE_BITS)
