# ============================================================
# channel.py  BPSK over AWGN with 5-bit channel values
# ============================================================

import numpy as np

CODE_RATE   = 1.0 / 3.0
VALUE_MIN   = -16
VALUE_MAX   = 15

# One step of a channel value is 0.5 in natural-log LLR units.
LLR_SCALE   = 2.0


def noise_variance(ebn0_db):
    symbol_snr = CODE_RATE * 10.0 ** (ebn0_db / 10.0)
    return 1.0 / (2.0 * symbol_snr)


def quantize(llr):
    steps = np.floor(llr * LLR_SCALE + 0.5)
    return np.clip(steps, VALUE_MIN, VALUE_MAX).astype(np.int64)


def transmit(streams, ebn0_db, rng):
    """Map bit 0 to +1, add noise and return quantized LLRs of the same shape."""
    variance = noise_variance(ebn0_db)
    symbols = 1.0 - 2.0 * np.asarray(streams, dtype=np.float64)
    received = symbols + rng.normal(0.0, np.sqrt(variance), symbols.shape)
    return quantize(2.0 * received / variance)
