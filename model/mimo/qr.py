import numpy as np

ANTENNAS = 16
USERS = 6
MANTISSA_TOP = 16                   # normalized mantissa magnitude in [2^15, 2^16)
ZERO_EXP = -512                     # exponent carried by every zero float
MODES = {'mmse': 0, 'zf': 1, 'conjugate': 2}
GAIN_RESET = 75527                  # 2^8 x 8 sqrt(170) x 2 sqrt(2), the nominal weight level
SIGMA2_RESET = 295                  # 8 G_rx^2 x 10^-3 at G_rx = 192
ZF_SIGMA2_EXP = -8                  # ZF regularizer 2^-8 LSB^2
TERM_FRACTION = 2                   # fraction bits of the weight accumulator
BROADCAST_SHIFT = 15                # a broadcast weight scalar carries 2^15 per unit
TERM_SHIFT = BROADCAST_SHIFT - TERM_FRACTION
EXP_LIMIT = 2000                    # exponents of the RTL are 12-bit signed
RSQRT_INDEX_SHIFT = 9
PRODUCT_TOP = 34                    # bound of a lane product g x, 2^34
UPDATE_GRID = 25                    # bits of the update grid, sign included
DOT_GRID = 24                       # bits of the combine grid below the larger top plus one


def _rsqrt_tables():
    index = np.arange(64, 256)
    x = (index + 0.5) / 256.0
    y0 = np.floor(2.0**15 / np.sqrt(x) + 0.5).astype(np.int64)
    y0sq = (y0 * y0 + 2**15) >> 16
    return y0, y0sq


RSQRT_Y0, RSQRT_Y0SQ = _rsqrt_tables()


# SCALAR FORM
# Plain Python integers, one block, in the order the engine runs the operations.

def _mag(v):
    return v if v >= 0 else -v - 1


def _top(values):
    return max(_mag(v) for v in values).bit_length()


def _shift(v, s):
    return v << s if s >= 0 else v >> -s


def _float(re, im, e):
    b = _top((re, im))
    if b == 0:
        return 0, 0, ZERO_EXP
    n = b - MANTISSA_TOP
    return _shift(re, -n), _shift(im, -n), e + n


def _normalize_vector(values):
    """Common shift that brings the largest part to 16 bits; zero vectors keep their scale."""
    b = _top([p for v in values for p in v])
    n = b - MANTISSA_TOP if b else 0
    return [(_shift(r, -n), _shift(i, -n)) for r, i in values], n


def _cmul(a, b):
    (ar, ai), (br, bi) = a, b
    return ar * br - ai * bi, ar * bi + ai * br


def _cmul_conj(a, b):
    """conj(a) b"""
    (ar, ai), (br, bi) = a, b
    return ar * br + ai * bi, ar * bi - ai * br


def rsqrt_reciprocal(m, e):
    """1/d for d = m 2^e, m normalized and positive: mantissa r (Q2.14 of 1/x) and exponent."""
    if m == 0:
        return 0, ZERO_EXP
    big_e = e + 16
    if big_e & 1:
        x_q, big_e = m, big_e + 1
    else:
        x_q = m << 1
    i = (x_q >> RSQRT_INDEX_SHIFT) - 64
    y0, y0sq = int(RSQRT_Y0[i]), int(RSQRT_Y0SQ[i])
    h = (3 * 2**31 - x_q * y0sq) >> 16
    y1 = (y0 * h) >> 16
    r = min((y1 * y1) >> 16, 2**16 - 1)
    return r, -14 - big_e


def _real_float(value):
    re, _, e = _float(value, 0, 0)
    return re, e


def set_constants(mode, sigma2, gain):
    """Per-set constants: gain mantissa and exponent, and kappa = sigma^2 / (gain 2^8)^2."""
    gain_m, gain_e = _real_float(int(gain))
    if mode == MODES['zf']:
        sigma_m, sigma_e = 2**15, ZF_SIGMA2_EXP - 15
    else:
        sigma_m, sigma_e = _real_float(int(sigma2))
    inv_m, inv_e = rsqrt_reciprocal(gain_m, gain_e)
    inv2_m, _, inv2_e = _float(inv_m * inv_m, 0, 2 * inv_e)
    kappa_m, _, kappa_e = _float(sigma_m * inv2_m, 0, sigma_e + inv2_e - 16)
    if kappa_m == 0:
        kappa_e = ZERO_EXP
    return gain_m, gain_e, kappa_m, kappa_e


def _align(v, e, grid):
    return _shift(v, e - grid)


def _dot(upper_k, upper_j, lower_k, lower_j, f_sum, kappa):
    """s = U_k^H U_j + kappa 2^f_sum L_k^H L_j as a float."""
    up = [0, 0]
    for x, y in zip(upper_k, upper_j):
        p = _cmul_conj(x, y)
        up[0] += p[0]
        up[1] += p[1]
    lo = [0, 0]
    for x, y in zip(lower_k, lower_j):
        p = _cmul_conj(x, y)
        lo[0] += p[0]
        lo[1] += p[1]
    lo_re, lo_im, lo_e = _float(lo[0], lo[1], 0)
    kappa_m, kappa_e = kappa
    p_re, p_im = lo_re * kappa_m, lo_im * kappa_m
    p_e = lo_e + kappa_e + f_sum
    tops = []
    b_up = _top(up)
    if b_up:
        tops.append(b_up)
    b_p = _top((p_re, p_im))
    if b_p:
        tops.append(b_p + p_e)
    if not tops:
        return 0, 0, ZERO_EXP
    grid = max(tops) + 1 - DOT_GRID
    x_re = (_align(up[0], 0, grid) if b_up else 0) + (_align(p_re, p_e, grid) if b_p else 0)
    x_im = (_align(up[1], 0, grid) if b_up else 0) + (_align(p_im, p_e, grid) if b_p else 0)
    return _float(x_re, x_im, grid)


def _update(a, a_e, x, x_e, g):
    """a 2^a_e - g x 2^x_e on the update grid, renormalized; returns values and their exponent."""
    g_re, g_im, g_e = g
    # Where a has the larger bound, g is shifted right first, so that g x needs no shift.
    pre = a_e - x_e - g_e - (PRODUCT_TOP - MANTISSA_TOP)
    if pre > 0:
        g_re, g_im, g_e = g_re >> pre, g_im >> pre, g_e + pre
    top = max(MANTISSA_TOP + a_e, PRODUCT_TOP + g_e + x_e) + 1
    grid = top - (UPDATE_GRID - 1)
    out = []
    for av, xv in zip(a, x):
        p = _cmul((g_re, g_im), xv)
        out.append((_align(av[0], a_e, grid) - _align(p[0], g_e + x_e, grid),
                    _align(av[1], a_e, grid) - _align(p[1], g_e + x_e, grid)))
    out, n = _normalize_vector(out)
    return out, grid + n


def _broadcast(value, recip, f):
    """x r 2^(f + e_r + 15), saturated to 17 bits: the scalar that a weight operation sends to the lanes."""
    r_m, r_e = recip
    return tuple(max(-2**16, min(2**16 - 1, _shift(v * r_m, f + r_e + BROADCAST_SHIFT)))
                 for v in value)


def _check_exp(*exps):
    for e in exps:
        if e != ZERO_EXP and abs(e) > EXP_LIMIT:
            raise OverflowError(f'exponent {e} out of range')


def qr_weights(h, mode='mmse', sigma2=SIGMA2_RESET, gain=GAIN_RESET):
    """Weights W (6, 16) [user, antenna] of one block, h (16, 6) [antenna, user] integer complex."""
    mode = MODES[mode] if isinstance(mode, str) else int(mode)
    h = np.asarray(h)
    gain_m, gain_e, kappa_m, kappa_e = set_constants(mode, sigma2, gain)

    # LOAD
    upper, lower, f = [], [], []
    for j in range(USERS):
        col = [(int(h[a, j].real), int(h[a, j].imag)) for a in range(ANTENNAS)]
        b = _top([p for v in col for p in v])
        n = MANTISSA_TOP - b if b else 0
        upper.append([(r << n, i << n) for r, i in col])
        lower.append([(gain_m if i == j else 0, 0) for i in range(USERS)])
        f.append(gain_e + 8 + n)

    # ORTHOGONALIZE AND NORMALIZE
    recip = [None] * USERS
    for k in range(USERS):
        dots = {}
        for j in range(k, USERS):
            dots[j] = _dot(upper[k], upper[j], lower[k], lower[j], f[k] + f[j],
                           (kappa_m, kappa_e))
        d_re, _, d_e = dots[k]
        recip[k] = rsqrt_reciprocal(d_re, d_e)
        if mode == MODES['conjugate']:
            continue
        r_m, r_e = recip[k]
        for j in range(k + 1, USERS):
            s_re, s_im, s_e = dots[j]
            g = _float(s_re * r_m, s_im * r_m, s_e + r_e)
            upper[j], up_e = _update(upper[j], 0, upper[k], 0, g)
            lower[j], lo_e = _update(lower[j], f[j], lower[k], f[k], g)
            f[j] = lo_e - up_e
            _check_exp(f[j], g[2], up_e, lo_e)

    # WEIGHTS
    # Rows take columns 0 to 4 as broadcast lower entries; column 5 goes the other way,
    # as a broadcast conj(U_5[a]) r_5 against each lane's own lower entries.
    w = np.zeros((USERS, ANTENNAS), dtype=complex)
    for u in range(USERS):
        for a in range(ANTENNAS):
            acc = [0, 0]
            for k in range(u, USERS - 1):
                c = _broadcast(lower[k][u], recip[k], f[k])
                t = _cmul_conj(upper[k][a], c)
                acc = [acc[0] + (t[0] >> TERM_SHIFT), acc[1] + (t[1] >> TERM_SHIFT)]
            ur, ui = upper[5][a]
            b = _broadcast((ur, -ui), recip[5], f[5])
            t = _cmul(lower[5][u], b)
            acc = [acc[0] + (t[0] >> TERM_SHIFT), acc[1] + (t[1] >> TERM_SHIFT)]
            out = [max(-2**16, min(2**16 - 1, (v + 2**(TERM_FRACTION - 1)) >> TERM_FRACTION))
                   for v in acc]
            w[u, a] = out[0] + 1j * out[1]
    return w


# VECTORIZED FORM
# The same arithmetic on (N, ...) int64 arrays of I and Q.

def _v_mag(v):
    return v ^ (v >> 63)


def _v_bitlen(x):
    """bit_length of non-negative int64 values below 2^53."""
    _, e = np.frexp(x.astype(np.float64))
    return np.where(x > 0, e, 0).astype(np.int64)


def _v_shift(v, s):
    s = np.broadcast_to(s, v.shape)
    left = np.left_shift(v, np.clip(s, 0, 62))
    right = np.right_shift(v, np.clip(-s, 0, 63))
    return np.where(s >= 0, left, right)


def _v_top(re, im, axis=None):
    m = np.maximum(_v_mag(re), _v_mag(im))
    if axis is not None:
        m = m.max(axis=axis)
    return _v_bitlen(m)


def _v_float(re, im, e):
    b = _v_top(re, im)
    n = b - MANTISSA_TOP
    zero = b == 0
    re = np.where(zero, 0, _v_shift(re, -n))
    im = np.where(zero, 0, _v_shift(im, -n))
    return re, im, np.where(zero, ZERO_EXP, e + n)


def v_rsqrt_reciprocal(m, e):
    zero = m == 0
    big_e = e + 16
    odd = (big_e & 1) == 1
    x_q = np.where(odd, m, m << 1)
    big_e = np.where(odd, big_e + 1, big_e)
    i = np.clip((x_q >> RSQRT_INDEX_SHIFT) - 64, 0, 191)
    y0, y0sq = RSQRT_Y0[i], RSQRT_Y0SQ[i]
    h = (3 * 2**31 - x_q * y0sq) >> 16
    y1 = (y0 * h) >> 16
    r = np.minimum((y1 * y1) >> 16, 2**16 - 1)
    return np.where(zero, 0, r), np.where(zero, ZERO_EXP, -14 - big_e)


def _v_dot(uk, uj, lk, lj, f_sum, kappa_m, kappa_e):
    (ukr, uki), (ujr, uji), (lkr, lki), (ljr, lji) = uk, uj, lk, lj
    up_re = np.sum(ukr * ujr + uki * uji, axis=-1)
    up_im = np.sum(ukr * uji - uki * ujr, axis=-1)
    lo_re = np.sum(lkr * ljr + lki * lji, axis=-1)
    lo_im = np.sum(lkr * lji - lki * ljr, axis=-1)
    lo_re, lo_im, lo_e = _v_float(lo_re, lo_im, 0)
    p_re, p_im = lo_re * kappa_m, lo_im * kappa_m
    p_e = lo_e + kappa_e + f_sum
    b_up = _v_top(up_re, up_im)
    b_p = _v_top(p_re, p_im)
    top_up = np.where(b_up > 0, b_up, -10**6)
    top_p = np.where(b_p > 0, b_p + p_e, -10**6)
    grid = np.maximum(top_up, top_p) + 1 - DOT_GRID
    has_up, has_p = b_up > 0, b_p > 0
    x_re = (np.where(has_up, _v_shift(up_re, -grid), 0)
            + np.where(has_p, _v_shift(p_re, p_e - grid), 0))
    x_im = (np.where(has_up, _v_shift(up_im, -grid), 0)
            + np.where(has_p, _v_shift(p_im, p_e - grid), 0))
    none = ~has_up & ~has_p
    re, im, e = _v_float(x_re, x_im, grid)
    return np.where(none, 0, re), np.where(none, 0, im), np.where(none, ZERO_EXP, e)


def _v_update(a, a_e, x, x_e, g):
    (ar, ai), (xr, xi) = a, x
    g_re, g_im, g_e = g
    pre = np.maximum(a_e - x_e - g_e - (PRODUCT_TOP - MANTISSA_TOP), 0)
    g_re, g_im, g_e = _v_shift(g_re, -pre), _v_shift(g_im, -pre), g_e + pre
    top = np.maximum(MANTISSA_TOP + a_e, PRODUCT_TOP + g_e + x_e) + 1
    grid = top - (UPDATE_GRID - 1)
    pr = g_re[:, None] * xr - g_im[:, None] * xi
    pi = g_re[:, None] * xi + g_im[:, None] * xr
    sa = (a_e - grid)[:, None]
    sp = (g_e + x_e - grid)[:, None]
    rr = _v_shift(ar, sa) - _v_shift(pr, sp)
    ri = _v_shift(ai, sa) - _v_shift(pi, sp)
    b = _v_top(rr, ri, axis=-1)
    n = np.where(b > 0, b - MANTISSA_TOP, 0)
    return (_v_shift(rr, -n[:, None]), _v_shift(ri, -n[:, None])), grid + n


def _v_broadcast(p, v):
    v = np.broadcast_to(v, p.shape)
    scaled = np.ldexp(p.astype(np.float64), v)
    shifted = _v_shift(p, np.minimum(v, 40))
    return np.where(scaled >= 2**16, 2**16 - 1, np.where(scaled < -2**16, -2**16, shifted))


def qr_weights_blocks(h, mode='mmse', sigma2=SIGMA2_RESET, gain=GAIN_RESET):
    """Weights (N, 6, 16) for h (N, 16, 6), bit-exact with qr_weights."""
    mode = MODES[mode] if isinstance(mode, str) else int(mode)
    h = np.asarray(h)
    nb = h.shape[0]
    gain_m, gain_e, kappa_m, kappa_e = set_constants(mode, sigma2, gain)
    hr = np.rint(h.real).astype(np.int64)
    hi = np.rint(h.imag).astype(np.int64)

    # LOAD
    ur = np.transpose(hr, (0, 2, 1)).copy()        # (N, column, antenna)
    ui = np.transpose(hi, (0, 2, 1)).copy()
    b = _v_top(ur, ui, axis=-1)
    n = np.where(b > 0, MANTISSA_TOP - b, 0)
    ur <<= n[..., None]
    ui <<= n[..., None]
    lr = np.broadcast_to(np.eye(USERS, dtype=np.int64) * gain_m, (nb, USERS, USERS)).copy()
    li = np.zeros_like(lr)                          # (N, column, lower row)
    f = gain_e + 8 + n

    # ORTHOGONALIZE AND NORMALIZE
    r_m = np.zeros((nb, USERS), dtype=np.int64)
    r_e = np.zeros((nb, USERS), dtype=np.int64)
    for k in range(USERS):
        dots = {}
        for j in range(k, USERS):
            dots[j] = _v_dot((ur[:, k], ui[:, k]), (ur[:, j], ui[:, j]),
                             (lr[:, k], li[:, k]), (lr[:, j], li[:, j]),
                             f[:, k] + f[:, j], kappa_m, kappa_e)
        r_m[:, k], r_e[:, k] = v_rsqrt_reciprocal(dots[k][0], dots[k][2])
        if mode == MODES['conjugate']:
            continue
        for j in range(k + 1, USERS):
            s_re, s_im, s_e = dots[j]
            g = _v_float(s_re * r_m[:, k], s_im * r_m[:, k], s_e + r_e[:, k])
            (ur[:, j], ui[:, j]), up_e = _v_update((ur[:, j], ui[:, j]), 0,
                                                  (ur[:, k], ui[:, k]), 0, g)
            (lr[:, j], li[:, j]), lo_e = _v_update((lr[:, j], li[:, j]), f[:, j],
                                                  (lr[:, k], li[:, k]), f[:, k], g)
            f[:, j] = lo_e - up_e
        if np.any(np.abs(f) > EXP_LIMIT):
            raise OverflowError('exponent out of range')

    # WEIGHTS
    acc_r = np.zeros((nb, USERS, ANTENNAS), dtype=np.int64)
    acc_i = np.zeros_like(acc_r)
    for k in range(USERS - 1):
        v = (f[:, k] + r_e[:, k] + BROADCAST_SHIFT)[:, None]
        cr = _v_broadcast(lr[:, k, :] * r_m[:, k, None], v)     # (N, u)
        ci = _v_broadcast(li[:, k, :] * r_m[:, k, None], v)
        xr, xi = ur[:, k, None, :], ui[:, k, None, :]           # (N, 1, a)
        tr = (xr * cr[..., None] + xi * ci[..., None]) >> TERM_SHIFT
        ti = (xr * ci[..., None] - xi * cr[..., None]) >> TERM_SHIFT
        mask = (np.arange(USERS) <= k)[None, :, None]
        acc_r += np.where(mask, tr, 0)
        acc_i += np.where(mask, ti, 0)
    v = (f[:, 5] + r_e[:, 5] + BROADCAST_SHIFT)[:, None]
    br = _v_broadcast(ur[:, 5, :] * r_m[:, 5, None], v)          # (N, a)
    bi = _v_broadcast(-ui[:, 5, :] * r_m[:, 5, None], v)
    lr5, li5 = lr[:, 5, :, None], li[:, 5, :, None]             # (N, u, 1)
    acc_r += (lr5 * br[:, None, :] - li5 * bi[:, None, :]) >> TERM_SHIFT
    acc_i += (lr5 * bi[:, None, :] + li5 * br[:, None, :]) >> TERM_SHIFT
    half = 2**(TERM_FRACTION - 1)
    out_r = np.clip((acc_r + half) >> TERM_FRACTION, -2**16, 2**16 - 1)
    out_i = np.clip((acc_i + half) >> TERM_FRACTION, -2**16, 2**16 - 1)
    return out_r + 1j * out_i


# FLOAT REFERENCE

def float_weights(h, mode='mmse', sigma2=SIGMA2_RESET, gain=GAIN_RESET):
    """gain 2^8 W_e in float64 for h (..., 16, 6) in estimate LSB; ZF is the pseudo-inverse."""
    mode = MODES[mode] if isinstance(mode, str) else int(mode)
    h = np.asarray(h, dtype=complex)
    h_h = np.conj(np.swapaxes(h, -1, -2))
    if mode == MODES['conjugate']:
        power = np.sum(np.abs(h)**2, axis=-2)
        w = h_h / (power + sigma2)[..., :, None]
    elif mode == MODES['zf']:
        w = np.linalg.pinv(h)
    else:
        w = np.linalg.solve(h_h @ h + sigma2 * np.eye(h.shape[-1]), h_h)
    return gain * 2.0**8 * w


# SCHEDULE
# One period of PERIOD qr_clk cycles holds 52 two-cycle slots. Slots 0 to 35 run the
# dot-product (D) and update (U) operations of the blocks in flight, each with its age in
# periods; slots 36 to 51 run the weight phase of the block of age W_AGE.

PERIOD = 104
DU_SLOTS = 36
W_AGE = 5
BLOCKS_PER_SET = 100
LATENCY_DOT_TO_UPDATE = 26          # D(k, j) issue to U(k, j) issue
LATENCY_NORM_TO_UPDATE = 32         # D(k, k) issue to U(k, *) issue
LATENCY_RECIPROCAL = 29             # D(k, k) issue to r_k readable
LATENCY_UPDATE = 18                 # U(k, j) issue to the next read of column j
U_FORBIDDEN = (0, 1)                # the g multiply of these slots meets the weight phase


def load_ready(column):
    return 16 * column + 48


def _ops():
    ops = []
    for k in range(USERS):
        ops += [('D', k, j) for j in range(k, USERS)]
        ops += [('U', k, j) for j in range(k + 1, USERS)]
    return ops


def _deps(op):
    kind, k, j = op
    if kind == 'U':
        return [(('D', k, j), LATENCY_DOT_TO_UPDATE), (('D', k, k), LATENCY_NORM_TO_UPDATE)]
    deps = []
    if k > 0:
        deps.append((('U', k - 1, k), LATENCY_UPDATE))
        if j > k:
            deps.append((('U', k - 1, j), LATENCY_UPDATE))
    return deps


def _try_schedule(priority):
    ops = _ops()
    time, used = {}, set()
    remaining = list(ops)
    u_slots = [s for s in range(DU_SLOTS) if s not in U_FORBIDDEN]
    while remaining:
        ready = [o for o in remaining if all(p in time for p, _ in _deps(o))]
        op = max(ready, key=lambda o: priority[o])
        t = max([time[p] + lat for p, lat in _deps(op)] + [0])
        if op[1] == 0:
            t = max(t, load_ready(op[2]))
        t += t & 1
        while True:
            slot = (t % PERIOD) // 2
            free_u = len([s for s in u_slots if s not in used])
            left_u = len([o for o in remaining if o[0] == 'U'])
            if slot < DU_SLOTS and slot not in used:
                if op[0] == 'U' and slot not in U_FORBIDDEN:
                    break
                if op[0] == 'D' and (slot in U_FORBIDDEN or free_u > left_u):
                    break
            t += 2
        used.add(slot)
        time[op] = t
        remaining.remove(op)
    return time


def schedule(iterations=2000, seed=7):
    """Issue time of every D and U operation of a block, counted from its load period."""
    import functools
    import random
    ops = _ops()
    successors = {o: [] for o in ops}
    for o in ops:
        for p, lat in _deps(o):
            successors[p].append((o, lat))

    @functools.lru_cache(None)
    def longest(o):
        return max([lat + longest(s) for s, lat in successors[o]] or [0])

    rng = random.Random(seed)
    best = None
    for _ in range(iterations):
        noise = rng.choice((0, 20, 60, 150, 400))
        priority = {o: longest(o) + rng.uniform(0, noise) for o in ops}
        time = _try_schedule(priority)
        end = max(time[('D', 5, 5)] + LATENCY_RECIPROCAL,
                  max(time[o] + LATENCY_UPDATE for o in ops if o[0] == 'U'))
        key = (end, max(time.values()))
        if best is None or key < best[0]:
            best = (key, time)
    time = best[1]
    if best[0][0] > W_AGE * PERIOD + 2 * DU_SLOTS:
        raise RuntimeError('schedule does not reach the weight phase')
    return time


def write_schedule_sv(path):
    time = schedule()
    rows = {}
    for (kind, k, j), t in time.items():
        rows[(t % PERIOD) // 2] = (kind, k, j, t // PERIOD)
    lines = ['// generated by model/mimo/qr.py (write_schedule_sv), do not edit',
             'module qr_schedule (',
             '  input  logic [5:0] slot,',
             '  output logic       valid,',
             '  output logic       update,',
             '  output logic [2:0] k,',
             '  output logic [2:0] j,',
             '  output logic [2:0] age',
             ');',
             '',
             '  always_comb begin',
             "    {valid, update, k, j, age} = '0;",
             '    case (slot)']
    for slot in sorted(rows):
        kind, k, j, age = rows[slot]
        lines.append(f"      6'd{slot}: {{valid, update, k, j, age}} = "
                     f"{{1'b1, 1'b{int(kind == 'U')}, 3'd{k}, 3'd{j}, 3'd{age}}};")
    lines += ["      default: {valid, update, k, j, age} = '0;",
              '    endcase',
              '  end',
              '',
              'endmodule']
    table = ['// generated by model/mimo/qr.py (write_schedule_sv), do not edit',
              'module qr_rsqrt_table (',
              '  input  logic        clk,',
              '  input  logic [7:0]  index,',
              '  output logic [33:0] data',
              ');',
              '',
              '  logic [33:0] rom [0:255];',
              '',
              '  initial begin']
    for i in range(256):
        if i < 64:
            table.append(f"    rom[{i}] = 34'd0;")
        else:
            y0, y0sq = int(RSQRT_Y0[i - 64]), int(RSQRT_Y0SQ[i - 64])
            table.append(f"    rom[{i}] = {{17'd{y0}, 17'd{y0sq}}};")
    table += ['  end',
              '',
              '  always_ff @(posedge clk) data <= rom[index];',
              '',
              'endmodule']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(path.replace('qr_schedule.sv', 'qr_rsqrt_table.sv'), 'w') as handle:
        handle.write('\n'.join(table) + '\n')
    return time


if __name__ == '__main__':
    import sys
    result = write_schedule_sv(sys.argv[1])
    print('last D/U issue', max(result.values()), 'cycles after the load period starts')
