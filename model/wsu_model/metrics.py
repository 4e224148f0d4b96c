"""Quality of a lane state on a captured window, with every loop frozen."""

import numpy as np

from .channel import preamble_symbols
from .datapath import LEVEL_ONE, Datapath, Gains
from .lane import pass_beats

def residual(samples, state, chips, width=2):
    """Residual error of a state against the transmitted preamble, every loop frozen.

    Returns the error vector magnitude (rms error over rms symbol) and the
    mean phase error in degrees, after removing the 16QAM quarter-turn
    ambiguity.
    """
    dsp = Datapath(width)
    dsp.load(state)
    offset = state.timing_offset
    start_symbol = offset // 2
    beats = pass_beats(start_symbol, width)
    x = samples[:, 2 * start_symbol:2 * (start_symbol + width * beats)]
    record = dsp.run_pass(x, offset % 2, beats, (True, False, True), lambda b: Gains())
    q = np.array([[complex(*pol) for pol in symbol] for beat in record["q"] for symbol in beat])
    q = q / LEVEL_ONE
    skip = 8
    q = q[skip:]
    sym_x, sym_y = preamble_symbols(chips, skip + q.shape[0])
    truth = np.vstack([sym_x[skip:], sym_y[skip:]]).T
    best = None
    for quarter in range(4):
        reference = truth * 1j ** quarter
        error = q - reference
        evm = float(np.sqrt(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2)))
        if best is None or evm < best[0]:
            phase = float(np.degrees(np.angle(np.sum(q * np.conj(reference)))))
            best = (evm, phase)
    return best
