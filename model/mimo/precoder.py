import numpy as np

from .formats import split_int, join_int, saturate
from .scale import Scale

WEIGHT_BITS = 17
MANTISSA_BITS = 12
MAX_EXPONENT = 6
LEVEL_MAX = 15
SUM_BITS = 20                               # |s| <= 6 * 2 * 2048 * 15 = 368,640
REDUCE_LIMIT = 2**17                        # s is reduced by 4 at or above this
COEFFICIENT_BITS = 12                       # b in Q3.9, so 1.0 is 512
COEFFICIENT_ONE = 512
SCALED_BITS = 18
OUTPUT_SHIFT = 19
TX_BITS = 12


def block_exponent(w):
    """e_b: the smallest e >= 0 with every |W_I|, |W_Q| of the block below 2^(11 + e).

    w: (6, 16) or (N, 6, 16) integer complex. Returns int64 () or (N,).
    """
    w_i, w_q = split_int(w)
    peak = np.maximum(np.abs(w_i), np.abs(w_q)).max(axis=(-2, -1))
    exponent = np.zeros_like(peak)
    for e in range(MAX_EXPONENT + 1):
        exponent = np.where(peak >= (1 << (MANTISSA_BITS - 1 + e)), e + 1, exponent)
    return np.minimum(exponent, MAX_EXPONENT)


def compress(w):
    """12-bit weight mantissas and block exponents, as the weight store delivers them.

    w: (6, 16) or (N, 6, 16) weights W[user, antenna], 17-bit I and Q.
    Returns (m, e): m of w's shape with 12-bit I and Q, m = sat12(floor((W + 2^(e-1)) / 2^e))
    for e > 0 and m = W for e = 0; e int64 () or (N,).
    """
    e = block_exponent(w)
    w_i, w_q = split_int(w)
    shift = e[..., None, None]
    half = np.where(shift > 0, 1 << np.maximum(shift - 1, 0), 0)
    m_i = saturate((w_i + half) >> shift, MANTISSA_BITS)
    m_q = saturate((w_q + half) >> shift, MANTISSA_BITS)
    return join_int(m_i, m_q), e


def precode(m, x):
    """s_a = sum_u m[u, a] x_u, the plain transpose m^T x, exact.

    m: (6, 16) or (N, 6, 16) mantissas. x: odd QAM levels, (6,) or (N, 6) for one vector per
    block, or (6, V) or (N, 6, V). Returns integer complex (16,), (N, 16), (16, V) or (N, 16, V).
    """
    m_i, m_q = split_int(m)
    x_i, x_q = split_int(x)
    if np.any(np.abs(x_i) > LEVEL_MAX) or np.any(np.abs(x_q) > LEVEL_MAX):
        raise ValueError('level outside +-15')
    vector = x_i.ndim == m_i.ndim - 1
    if vector:
        x_i, x_q = x_i[..., None], x_q[..., None]
    t_i, t_q = np.swapaxes(m_i, -1, -2), np.swapaxes(m_q, -1, -2)
    s_i = np.matmul(t_i, x_i) - np.matmul(t_q, x_q)
    s_q = np.matmul(t_i, x_q) + np.matmul(t_q, x_i)
    if vector:
        s_i, s_q = s_i[..., 0], s_q[..., 0]
    return join_int(s_i, s_q)


def scaled_coefficient(b, e, scale):
    """cb = sat18(round(c_m b 2^e / 2^(z - 19))), the per-block multiplier of each antenna.

    b: (16,) or (N, 16) coefficients in Q3.9. e: () or (N,). scale: Scale.
    Rounding is floor(v / 2^d + 1/2) for a right shift d > 0; d <= 0 shifts left.
    """
    b_i, b_q = split_int(b)
    e = np.asarray(e, dtype=np.int64)[..., None]
    shift = scale.exponent - OUTPUT_SHIFT - e
    right = np.maximum(shift, 0)
    left = np.maximum(-shift, 0)
    half = np.where(right > 0, 1 << np.maximum(right - 1, 0), 0)

    def one(part):
        product = np.int64(scale.mantissa) * part
        return saturate(((product << left) + half) >> right, SCALED_BITS)

    return join_int(one(b_i), one(b_q))


def reduce_sum(s):
    """s' and k: s itself if |s_I| and |s_Q| are below 2^17, else floor((s + 2) / 4) with k = 2."""
    s_i, s_q = split_int(s)
    large = (np.abs(s_i) >= REDUCE_LIMIT) | (np.abs(s_q) >= REDUCE_LIMIT)
    r_i = np.where(large, (s_i + 2) >> 2, s_i)
    r_q = np.where(large, (s_q + 2) >> 2, s_q)
    return r_i, r_q, np.where(large, 2, 0)


def correct(s, e, b, scale, mute=False):
    """TX samples t = c b s 2^e rounded to 12 bits, bit-exact with rtl/mac.

    s: precoder sums (16,) or (N, 16) one vector per block, or (16, V) or (N, 16, V).
    e: block exponents () or (N,). b: coefficients (16,) or (N, 16) in Q3.9. scale: Scale.
    t = sat12(floor((cb s' 2^k + 2^18) / 2^19)) with cb from scaled_coefficient and s', k
    from reduce_sum. Returns (t integer complex of s's shape, count of clipped components).
    """
    cb_i, cb_q = split_int(scaled_coefficient(b, e, scale))
    r_i, r_q, k = reduce_sum(s)
    s_ndim = np.ndim(split_int(s)[0])
    if s_ndim == np.ndim(cb_i) + 1:
        cb_i, cb_q = cb_i[..., None], cb_q[..., None]
    p_i = (cb_i * r_i - cb_q * r_q) << k
    p_q = (cb_i * r_q + cb_q * r_i) << k
    half = 1 << (OUTPUT_SHIFT - 1)
    raw_i = (p_i + half) >> OUTPUT_SHIFT
    raw_q = (p_q + half) >> OUTPUT_SHIFT
    top = 2**(TX_BITS - 1) - 1
    clipped = int(np.count_nonzero(np.abs(raw_i + (raw_i < 0)) > top)
                  + np.count_nonzero(np.abs(raw_q + (raw_q < 0)) > top))
    t = join_int(saturate(raw_i, TX_BITS), saturate(raw_q, TX_BITS))
    if mute:
        t = np.zeros_like(t)
    return t, clipped


# DOWNLINK CONVENTION

def downlink_sinr(rng, draws, snr_db=30.0, hermitian=False, antennas=16, users=6):
    """Per-user SINR in dB of MMSE precoding on reciprocal Rayleigh channels.

    Uplink H_ul = D_r H D_p, weights W = (H_ul^H H_ul + n I)^-1 H_ul^H, downlink
    G = D_q H^T D_t, precoder D_b W^T (W^H when hermitian) with b = r/t against antenna 0,
    total power normalized to one per user. Returns (draws, users).
    """
    noise = 10.0**(-snr_db / 10.0)
    shape = (draws, antennas, users)
    h = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2.0)

    def factor(count):
        amplitude = 10.0**(rng.uniform(-1.0, 1.0, (draws, count)) / 20.0)
        return amplitude * np.exp(1j * rng.uniform(0.0, 2.0 * np.pi, (draws, count)))

    r, t, p, q = factor(antennas), factor(antennas), factor(users), factor(users)
    h_ul = r[:, :, None] * h * p[:, None, :]
    h_ul_h = np.conj(np.swapaxes(h_ul, -1, -2))
    w = np.linalg.solve(h_ul_h @ h_ul + noise * np.eye(users), h_ul_h)
    g = q[:, :, None] * np.swapaxes(h, -1, -2) * t[:, None, :]
    b = (r / t) / (r[:, :1] / t[:, :1])
    matrix = np.conj(w) if hermitian else w
    precoder = b[:, :, None] * np.swapaxes(matrix, -1, -2)
    power = np.sum(np.abs(precoder)**2, axis=(-2, -1), keepdims=True)
    precoder *= np.sqrt(users / power)
    effective = g @ precoder
    signal = np.abs(np.diagonal(effective, axis1=-2, axis2=-1))**2
    interference = np.sum(np.abs(effective)**2, axis=-1) - signal
    return 10.0 * np.log10(signal / (interference + noise))


if __name__ == '__main__':
    generator = np.random.default_rng(2026)
    for name, flag in (('W^T', False), ('W^H', True)):
        sinr = downlink_sinr(generator, 4000, hermitian=flag)
        print(f'{name}: median SINR {np.median(sinr):.1f} dB, 10th percentile '
              f'{np.percentile(sinr, 10):.1f} dB over {sinr.size} user draws')
