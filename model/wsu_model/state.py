"""The 640-bit state word and its fields."""

from dataclasses import dataclass, field

from .fixed import from_unsigned, to_unsigned

TAP_COUNT = 20
TAP_BITS = 14
TAPS_PER_FILTER = 5
CENTRE_TAP = 2
TAP_ONE = 1 << 12
SUB_FILTERS = ("XX", "XY", "YX", "YY")

TIMING_LSB = 560
RATE_LSB = 576
PHASE_LSB = 592
FREQ_LSB = 608
VALID_BIT = 624
COUNT_LSB = 625
FLAGS_LSB = 632

FRACTION_BITS = 10


@dataclass
class LaneState:
    taps: list = field(default_factory=lambda: [0j] * TAP_COUNT)  # complex of integers
    timing_offset: int = 0        # whole T/2 samples, 6 bits
    timing_fraction: int = 0      # T/2 sample x 2^10
    timing_rate: int = 0          # T/2 samples per symbol x 2^24, signed 16 bits
    carrier_phase: int = 0        # turns x 2^16
    carrier_freq: int = 0         # turns per symbol x 2^20, signed 16 bits
    valid: int = 0
    refine_count: int = 0
    flags: int = 0

    @property
    def timing_phase(self):
        return (self.timing_offset << FRACTION_BITS) | self.timing_fraction

    def tap(self, filter_name, position):
        return self.taps[SUB_FILTERS.index(filter_name) * TAPS_PER_FILTER + position]

    def pack(self):
        word = 0
        for k, tap in enumerate(self.taps):
            real = to_unsigned(int(tap.real), TAP_BITS)
            imag = to_unsigned(int(tap.imag), TAP_BITS)
            word |= (real | (imag << TAP_BITS)) << (28 * k)
        word |= to_unsigned(self.timing_phase, 16) << TIMING_LSB
        word |= to_unsigned(self.timing_rate, 16) << RATE_LSB
        word |= to_unsigned(self.carrier_phase, 16) << PHASE_LSB
        word |= to_unsigned(self.carrier_freq, 16) << FREQ_LSB
        word |= (self.valid & 1) << VALID_BIT
        word |= (self.refine_count & 0x7F) << COUNT_LSB
        word |= (self.flags & 0xFF) << FLAGS_LSB
        return word

    @classmethod
    def unpack(cls, word):
        def bits(lsb, width):
            return (word >> lsb) & ((1 << width) - 1)

        taps = []
        for k in range(TAP_COUNT):
            raw = bits(28 * k, 28)
            real = from_unsigned(raw & 0x3FFF, TAP_BITS)
            imag = from_unsigned(raw >> TAP_BITS, TAP_BITS)
            taps.append(complex(real, imag))
        timing = bits(TIMING_LSB, 16)
        return cls(
            taps=taps,
            timing_offset=timing >> FRACTION_BITS,
            timing_fraction=timing & ((1 << FRACTION_BITS) - 1),
            timing_rate=from_unsigned(bits(RATE_LSB, 16), 16),
            carrier_phase=bits(PHASE_LSB, 16),
            carrier_freq=from_unsigned(bits(FREQ_LSB, 16), 16),
            valid=bits(VALID_BIT, 1),
            refine_count=bits(COUNT_LSB, 7),
            flags=bits(FLAGS_LSB, 8),
        )


def cold_state(cold_phase, cold_freq, cold_tap):
    taps = [0j] * TAP_COUNT
    taps[0 * TAPS_PER_FILTER + CENTRE_TAP] = complex(cold_tap, 0)
    taps[3 * TAPS_PER_FILTER + CENTRE_TAP] = complex(cold_tap, 0)
    return LaneState(
        taps=taps,
        timing_offset=(cold_phase >> FRACTION_BITS) & 0x3F,
        timing_fraction=cold_phase & ((1 << FRACTION_BITS) - 1),
        timing_rate=0,
        carrier_phase=0,
        carrier_freq=from_unsigned(cold_freq, 16),
    )
