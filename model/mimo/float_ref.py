import numpy as np

from .formats import NOISE_VAR, G_RX, PILOT_GAIN, SAMPLE_MAX
from .estimator import float_estimate

MODES = ('mmse', 'zf', 'conjugate')
PEAK_LEVEL = 15.0 * np.sqrt(2.0)            # largest 256-QAM amplitude in level units


def hermitian(matrix):
    return np.conj(np.swapaxes(matrix, -1, -2))


def float_weights(h, mode, noise_var=NOISE_VAR):
    """Detection weights W (blocks, 6, 16) for h (blocks, 16, 6) in unit-channel scale."""
    h_h = hermitian(h)
    if mode == 'conjugate':
        power = np.sum(np.abs(h)**2, axis=-2)
        return h_h / (power + noise_var)[..., :, None]
    regularizer = noise_var if mode == 'mmse' else 0.0
    gram = h_h @ h + regularizer * np.eye(h.shape[-1])
    return np.linalg.solve(gram, h_h)


def float_channel_estimate(samples, pilots):
    """Float pilot estimate from unquantized samples, in unit-channel scale."""
    return float_estimate(samples, pilots) / (PILOT_GAIN * G_RX)


def float_detect(weights, samples):
    """Unit-power symbol estimates from unquantized samples."""
    return weights @ samples / G_RX


def precoder_bound(weights, coefficients):
    """Peak of every antenna in level units, (blocks, 16)."""
    return np.abs(coefficients) * np.sum(np.abs(weights), axis=-2) * PEAK_LEVEL


def slot_scale(bound, blocks_per_slot, full_scale=SAMPLE_MAX):
    """Global scale of every block, one value for each group of blocks_per_slot blocks."""
    blocks = bound.shape[0]
    slots = -(-blocks // blocks_per_slot)
    padded = np.zeros(slots * blocks_per_slot)
    padded[:blocks] = bound.max(axis=-1)
    peak = padded.reshape(slots, blocks_per_slot).max(axis=-1)
    return np.repeat(full_scale / peak, blocks_per_slot)[:blocks]


def float_precode(weights, coefficients, levels, scale):
    """TX samples c D_b W^T x for every block."""
    return scale[:, None, None] * coefficients[..., :, None] * (np.swapaxes(weights, -1, -2) @ levels)
