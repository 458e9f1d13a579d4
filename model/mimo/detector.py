import numpy as np

from .formats import split_int, join_int, saturate

WEIGHT_BITS = 17
SAMPLE_BITS = 12
SOFT_BITS = 8
SOFT_SHIFT = 16                             # soft LSB = 2^16 accumulator LSB
ACCUMULATOR_BITS = 34


def _check_range(name, part, bits):
    top = 2**(bits - 1) - 1
    if np.any(part > top) or np.any(part < -top - 1):
        raise ValueError(f'{name} outside {bits}-bit range')


def complex_product_3m(w_i, w_q, y_i, y_q):
    """Three-multiplier product W y as the MAC computes it.

    The weight sum w_i + w_q and the sample sums y_q - y_i and y_i + y_q are the
    pre-added operands. Returns the three products and the I and Q result.
    """
    k1 = y_i * (w_i + w_q)
    k2 = w_i * (y_q - y_i)
    k3 = w_q * (y_i + y_q)
    return k1, k2, k3, k1 - k3, k1 + k2


def accumulate(w, y):
    """Exact accumulator acc = sum_a W[u, a] y[a] as int64 I and Q.

    w: (6, 16) or (N, 6, 16) integer complex, 17-bit I and Q, [user, antenna].
    y: (..., 16) one vector per block, or (..., 16, V) V vectors per block, 12-bit I and Q.
    """
    w_i, w_q = split_int(w)
    y_i, y_q = split_int(y)
    _check_range('weight', w_i, WEIGHT_BITS)
    _check_range('weight', w_q, WEIGHT_BITS)
    _check_range('sample', y_i, SAMPLE_BITS)
    _check_range('sample', y_q, SAMPLE_BITS)
    if y_i.ndim == w_i.ndim - 1:
        y_i, y_q = y_i[..., None], y_q[..., None]
        vector = True
    else:
        vector = False
    acc_i = np.matmul(w_i, y_i) - np.matmul(w_q, y_q)
    acc_q = np.matmul(w_i, y_q) + np.matmul(w_q, y_i)
    if vector:
        acc_i, acc_q = acc_i[..., 0], acc_q[..., 0]
    return acc_i, acc_q


def soft_round(acc):
    """soft = sat8(floor((acc + 2^15) / 2^16)) on int64."""
    return saturate((acc + (1 << (SOFT_SHIFT - 1))) >> SOFT_SHIFT, SOFT_BITS)


def detect(w, y):
    """Soft symbols of the detector, bit-exact with rtl/mac.

    w: (6, 16) or (N, 6, 16) weights W[user, antenna], integer complex, 17-bit I and Q.
    y: (16,) or (N, 16) one sample vector per block, or (16, V) or (N, 16, V).
    Returns integer complex soft symbols (6,), (N, 6), (6, V) or (N, 6, V) with I and Q in
    -128 to 127.
    """
    acc_i, acc_q = accumulate(w, y)
    return join_int(soft_round(acc_i), soft_round(acc_q))
