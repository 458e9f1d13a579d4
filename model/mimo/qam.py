import numpy as np

from .formats import QAM_NORM


def gray_to_binary(gray):
    gray = np.asarray(gray, dtype=np.int64)
    value = gray.copy()
    shift = gray >> 1
    while np.any(shift):
        value ^= shift
        shift >>= 1
    return value


def binary_to_gray(value):
    value = np.asarray(value, dtype=np.int64)
    return value ^ (value >> 1)


def index_to_levels(index):
    """8-bit QAM index to complex odd levels, I from bits 7:4 and Q from bits 3:0."""
    index = np.asarray(index, dtype=np.int64)
    level_i = 2 * gray_to_binary((index >> 4) & 0xF) - 15
    level_q = 2 * gray_to_binary(index & 0xF) - 15
    return level_i + 1j * level_q


def levels_to_index(levels):
    levels = np.asarray(levels)
    code_i = binary_to_gray((np.round(levels.real).astype(np.int64) + 15) // 2)
    code_q = binary_to_gray((np.round(levels.imag).astype(np.int64) + 15) // 2)
    return (code_i << 4) | code_q


def index_to_symbols(index):
    return index_to_levels(index) / QAM_NORM


def random_indices(rng, shape):
    return rng.integers(0, 256, size=shape)
