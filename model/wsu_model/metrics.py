"""Quality of a lane state on a captured window, with every loop frozen."""

import numpy as np

from .channel import preamble_symbols
from .datapath import LEVEL_ONE, Datapath, Gains
from .lane import pass_beats




def residual(samples, state, chips):
    """Residual error of the state against the transmitted preamble.

    Returns the error vector magnitude (rms error over rms symbol), the mean
    phase error in degrees and the symbol offset of the best match, after
    removing the 16QAM quarter-turn ambiguity and a polarization swap.
    """
    dsp = Datapath()
    dsp.load(state)
    start = state.timing_offset
    symbols = pass_beats(start // 2, 1)
    record = dsp.run_pass(samples, start, symbols, (True, False, True), lambda n: Gains())
    derotated = np.array(record["derotated"]) / LEVEL_ONE   # (symbols, 2)
    skip = 16
    derotated = derotated[skip:]
    sym_x, sym_y = preamble_symbols(chips, skip + derotated.shape[0])
    truth = np.vstack([sym_x[skip:], sym_y[skip:]]).T
    best = None
    for swap in (False, True):
        reference = truth[:, ::-1] if swap else truth
        for quarter in range(4):
            rotation = 1j ** quarter
            error = derotated - reference * rotation
            evm = np.sqrt(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2))
            if best is None or evm < best[0]:
                phase = np.degrees(np.angle(np.sum(derotated * np.conj(reference * rotation))))
                best = (float(evm), float(phase))
    return best
