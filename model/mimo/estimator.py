import numpy as np

from .formats import ANTENNAS, BLOCK_SUBCARRIERS, split_int, join_int
from .pilots import block_pilots


def estimate(samples, pilots):
    """Exact pilot estimate from 12-bit samples.

    samples: (blocks, 16, 12) integer complex, the pilot symbol of each block.
    pilots: (blocks, 6, 12) integer pilots from block_pilots.
    Returns H (blocks, 16, 6), H[a, u] = sum over the user's two subcarriers of y conj(s).
    """
    y_i, y_q = split_int(samples)
    s_i, s_q = split_int(pilots)
    h_i = np.einsum('bak,buk->bau', y_i, s_i) + np.einsum('bak,buk->bau', y_q, s_q)
    h_q = np.einsum('bak,buk->bau', y_q, s_i) - np.einsum('bak,buk->bau', y_i, s_q)
    return join_int(h_i, h_q)


def float_estimate(samples, pilots):
    """The same correlation in float64 on unquantized samples."""
    return np.einsum('bak,buk->bau', samples, np.conj(pilots))


def estimate_symbol(symbol):
    """Estimates of one pilot symbol in slot order, symbol (1200, 16) [subcarrier, antenna]."""
    samples = np.swapaxes(np.asarray(symbol).reshape(-1, BLOCK_SUBCARRIERS, ANTENNAS), 1, 2)
    return estimate(samples, block_pilots(samples.shape[0]))


def store_words(h):
    """Channel store contents, word b * 96 + u * 16 + a holding H[a, u] of block b."""
    return np.swapaxes(h, 1, 2).reshape(-1)
