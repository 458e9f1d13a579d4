from typing import NamedTuple

import numpy as np

from .formats import split_int

FULL_SCALE = 2047
PEAK_FACTOR = 22                            # 15 sqrt(2) = 21.21 rounded up
MANTISSA_BITS = 17
BOUND_BITS = 32
DIVIDEND_SHIFT = 56
NORMAL_BITS = 50                            # divisor normalized to [2^49, 2^50)


class Scale(NamedTuple):
    """Global scale c = mantissa 2^-exponent, mantissa in [2^16, 2^17), or 0 for no output."""
    mantissa: int
    exponent: int

    def value(self):
        return self.mantissa * 2.0**-self.exponent


def magnitude(value):
    """Upper bound of |v| for integer complex v: max(|I|, |Q|) + ceil(min(|I|, |Q|) / 2)."""
    v_i, v_q = split_int(value)
    a_i, a_q = np.abs(v_i), np.abs(v_q)
    high = np.maximum(a_i, a_q)
    low = np.minimum(a_i, a_q)
    return high + (low + 1) // 2


def block_bound(m, e):
    """sum_u mag(m[u, a]) 2^e for every block and antenna.

    m: (6, 16) or (N, 6, 16) weight mantissas, e: () or (N,) block exponents.
    Returns int64 (16,) or (N, 16).
    """
    e = np.asarray(e, dtype=np.int64)
    return np.sum(magnitude(m), axis=-2) << e[..., None]


def weight_bound(m, e):
    """S_a of the weight store: the max over the slot's blocks of block_bound, (16,)."""
    bound = block_bound(m, e)
    if bound.ndim > 1:
        bound = bound.max(axis=0)
    if np.any(bound >= 2**BOUND_BITS):
        raise ValueError('weight bound outside 32 bits')
    return bound


def coefficient_bound(b):
    """B_a: the max over blocks of mag(b[block, a]) for a table b of shape (N, 16)."""
    bound = magnitude(b)
    return bound.max(axis=0) if bound.ndim > 1 else bound


def slot_scale(weight_bounds, coefficient_bounds):
    """c = floor(2047 2^z / (22 max_a S_a B_a)) with the smallest z giving 17 mantissa bits.

    weight_bounds: S_a (16,), coefficient_bounds: B_a (16,), both unsigned integers.
    The mantissa is computed as the RTL does: the divisor D = 22 P is normalized to
    D_n = D 2^lz in [2^49, 2^50), Q = floor(2047 2^56 / D_n) takes 18 bits, and the
    mantissa is Q or Q / 2, whichever has 17 bits.
    """
    product = max(int(s) * int(b) for s, b in zip(weight_bounds, coefficient_bounds))
    if product == 0:
        return Scale(0, 0)
    divisor = PEAK_FACTOR * product
    leading = NORMAL_BITS - divisor.bit_length()
    if leading < 0:
        raise ValueError('scale divisor outside 50 bits')
    quotient = (FULL_SCALE << DIVIDEND_SHIFT) // (divisor << leading)
    if quotient >= 1 << MANTISSA_BITS:
        return Scale(quotient >> 1, DIVIDEND_SHIFT - 1 - leading)
    return Scale(quotient, DIVIDEND_SHIFT - leading)


def exact_scale(weight_bounds, coefficient_bounds):
    """The same scale in float64, for checks."""
    product = np.max(np.asarray(weight_bounds, dtype=np.float64)
                     * np.asarray(coefficient_bounds, dtype=np.float64))
    return FULL_SCALE / (PEAK_FACTOR * product)
