import numpy as np
import pytest

from model.mimo import qr

ESTIMATE_RMS = 543.06                   # 2 sqrt(2) G_rx per unit channel


def rayleigh(rng, blocks, scale=ESTIMATE_RMS):
    shape = (blocks, qr.ANTENNAS, qr.USERS)
    h = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * scale / np.sqrt(2.0)
    return np.round(h.real) + 1j * np.round(h.imag)


def ill_conditioned(rng, blocks, spread=0.05):
    """Users 4 and 5 nearly collinear, user 2 40 dB weaker than the others."""
    h = rayleigh(rng, blocks)
    h[..., 5] = h[..., 4] + spread * rayleigh(rng, blocks)[..., 0]
    h[..., 2] *= 0.01
    return np.round(h.real) + 1j * np.round(h.imag)


def extreme(rng, blocks):
    values = np.array([-65536, 65535, -65535, -1, 0, 1])
    shape = (blocks, qr.ANTENNAS, qr.USERS)
    return rng.choice(values, shape) + 1j * rng.choice(values, shape)


def error_db(fixed, reference):
    return 10 * np.log10(np.sum(np.abs(fixed - reference)**2) / np.sum(np.abs(reference)**2))


# BIT-EXACT FORMS

@pytest.mark.parametrize('mode', ['mmse', 'zf', 'conjugate'])
@pytest.mark.parametrize('kind', ['rayleigh', 'ill', 'extreme'])
def test_scalar_and_vector_forms_agree(mode, kind):
    rng = np.random.default_rng(11)
    h = {'rayleigh': rayleigh, 'ill': ill_conditioned, 'extreme': extreme}[kind](rng, 6)
    for sigma2, gain in ((qr.SIGMA2_RESET, qr.GAIN_RESET), (0, 262143), (262143, 1)):
        vector = qr.qr_weights_blocks(h, mode, sigma2, gain)
        for b in range(h.shape[0]):
            assert np.array_equal(vector[b], qr.qr_weights(h[b], mode, sigma2, gain))


def test_output_format():
    rng = np.random.default_rng(3)
    for h in (rayleigh(rng, 20), extreme(rng, 20)):
        w = qr.qr_weights_blocks(h)
        assert w.shape == (20, qr.USERS, qr.ANTENNAS)
        for part in (w.real, w.imag):
            assert np.all(part == np.round(part))
            assert part.min() >= -2**16 and part.max() <= 2**16 - 1


# AGAINST FLOAT

@pytest.mark.parametrize('mode, bar_db', [('mmse', -60.0), ('zf', -60.0), ('conjugate', -60.0)])
def test_rayleigh_against_float(mode, bar_db):
    rng = np.random.default_rng(5)
    h = rayleigh(rng, 300)
    sigma2 = 0 if mode == 'zf' else qr.SIGMA2_RESET
    reference = qr.float_weights(h, mode, sigma2)
    assert error_db(qr.qr_weights_blocks(h, mode), reference) < bar_db


@pytest.mark.parametrize('sigma2', [1, 30, 295, 3000, 30000, 262143])
def test_mmse_regularizer_range(sigma2):
    rng = np.random.default_rng(7)
    h = rayleigh(rng, 100)
    reference = qr.float_weights(h, 'mmse', sigma2)
    assert error_db(qr.qr_weights_blocks(h, 'mmse', sigma2), reference) < -55.0


def test_weak_channel_keeps_precision():
    # A channel 40 dB below nominal with a proportional regularizer scales W up by 100.
    rng = np.random.default_rng(8)
    h = rayleigh(rng, 100, ESTIMATE_RMS / 100)
    gain = qr.GAIN_RESET // 100
    reference = qr.float_weights(h, 'mmse', 0.0295, gain)
    assert error_db(qr.qr_weights_blocks(h, 'mmse', 0, gain), reference) < -40.0


def test_ill_conditioned_zf_against_pseudo_inverse():
    rng = np.random.default_rng(9)
    h = rayleigh(rng, 200)
    u, s, vh = np.linalg.svd(h, full_matrices=False)
    s[..., -1] *= 0.05                                  # condition number near 100
    h = u @ (s[..., None] * vh)
    h = np.round(h.real) + 1j * np.round(h.imag)
    gain = qr.GAIN_RESET // 8
    reference = qr.float_weights(h, 'zf', 0, gain)
    fixed = qr.qr_weights_blocks(h, 'zf', 0, gain)
    unsaturated = np.max(np.abs(reference), axis=(-1, -2)) < 2**15
    assert np.count_nonzero(unsaturated) > 100
    assert error_db(fixed[unsaturated], reference[unsaturated]) < -45.0


def test_mmse_on_ill_conditioned():
    # The gain keeps the weak user's weights below full scale.
    rng = np.random.default_rng(10)
    h = ill_conditioned(rng, 100)
    gain = qr.GAIN_RESET // 64
    reference = qr.float_weights(h, 'mmse', qr.SIGMA2_RESET, gain)
    assert np.max(np.abs(reference)) < 2**16
    assert error_db(qr.qr_weights_blocks(h, 'mmse', qr.SIGMA2_RESET, gain), reference) < -45.0


def test_precision_follows_condition_number():
    # Columns at 17 bits lose about log2(condition) bits where two users nearly coincide.
    rng = np.random.default_rng(17)
    errors = []
    for spread in (0.3, 0.03, 0.003):
        h = ill_conditioned(rng, 100, spread)
        h[..., 2] *= 100
        peak = np.max(np.abs(qr.float_weights(h, 'mmse', 0)))
        gain = int(qr.GAIN_RESET * 2**15 / peak)
        reference = qr.float_weights(h, 'mmse', 0, gain)
        errors.append(error_db(qr.qr_weights_blocks(h, 'mmse', 0, gain), reference))
    assert errors[0] < -50.0
    assert errors[0] < errors[1] < errors[2]


def test_saturation_of_large_weights():
    # A channel 60 dB below nominal drives the weights far past full scale.
    rng = np.random.default_rng(12)
    h = rayleigh(rng, 20, ESTIMATE_RMS / 1000)
    w = qr.qr_weights_blocks(h, 'zf')
    reference = qr.float_weights(h, 'zf', 0)
    big = np.abs(reference.real) > 2**17
    assert np.count_nonzero(big) > 0
    # Every row far past full scale reaches at least half scale somewhere. Single weights of
    # such a row can read below full scale or with the wrong sign, because the broadcast
    # scalar saturates first.
    rows = np.max(np.abs(reference.real), axis=-1) > 2**17
    assert np.all(np.max(np.abs(w.real), axis=-1)[rows] >= 2**15)


def test_zero_user_gets_zero_weights():
    rng = np.random.default_rng(13)
    h = rayleigh(rng, 10)
    h[:, :, 3] = 0
    for mode in ('conjugate', 'mmse'):
        w = qr.qr_weights_blocks(h, mode, 0)
        assert np.all(w[:, 3, :] == 0)


def test_extreme_operands_against_float():
    # Full-scale estimates give weights of a few tens of LSB, so the bar is in LSB.
    rng = np.random.default_rng(14)
    h = extreme(rng, 50)
    for mode in ('mmse', 'conjugate'):
        reference = qr.float_weights(h, mode, qr.SIGMA2_RESET)
        error = qr.qr_weights_blocks(h, mode) - reference
        assert np.sqrt(np.mean(np.abs(error)**2)) < 1.5
        assert np.max(np.abs(error)) < 6.0


def test_gain_scales_weights():
    rng = np.random.default_rng(15)
    h = rayleigh(rng, 50)
    nominal = qr.qr_weights_blocks(h)
    half = qr.qr_weights_blocks(h, gain=qr.GAIN_RESET // 2)
    assert error_db(2 * half, nominal) < -55.0


def test_detector_scale():
    # A noiseless sample through the nominal weights lands on 8 sqrt(170) per unit symbol.
    rng = np.random.default_rng(16)
    g_rx = 192.0
    h = rayleigh(rng, 50, 1.0)
    estimate = np.round(h.real * 2 * np.sqrt(2) * g_rx) + 1j * np.round(h.imag * 2 * np.sqrt(2) * g_rx)
    w = qr.qr_weights_blocks(estimate)
    x = np.exp(2j * np.pi * rng.random((50, qr.USERS, 1)))
    y = g_rx * h @ x
    soft = w @ y / 2**16
    assert np.allclose(np.abs(soft), 8 * np.sqrt(170), rtol=0.01)


def test_reciprocal_unit():
    for m in range(2**15, 2**16, 97):
        for e in (-40, -39, 0, 1):
            r_m, r_e = qr.rsqrt_reciprocal(m, e)
            value = r_m * 2.0**r_e
            assert abs(value * m * 2.0**e - 1) < 2**-12


def test_reciprocal_range():
    # The engine normalizes g = s r with a four-way select, which needs every nonzero
    # reciprocal mantissa in [2^14 - 1, 2^16).
    m = np.repeat(np.arange(2**15, 2**16), 2)
    e = np.tile([0, 1], 2**15)
    r, _ = qr.v_rsqrt_reciprocal(m, e)
    assert r.min() >= 2**14 - 1 and r.max() < 2**16


def test_dot_drops_upper_sum_without_top():
    # An upper sum of -1 has no top bit, and the engine leaves it out like a zero sum.
    kappa = (2**15, -20)
    lower_k = [(2**15, 0)] + [(0, 0)] * 5
    lower_j = [(3 * 2**13, 2**12)] + [(0, 0)] * 5
    with_sum = qr._dot([(1, 0)], [(-1, 0)], lower_k, lower_j, 0, kappa)
    without = qr._dot([(0, 0)], [(0, 0)], lower_k, lower_j, 0, kappa)
    assert with_sum == without

    def column(values):
        return tuple(np.array([[v[i] for v in values]], dtype=np.int64) for i in (0, 1))

    vector = qr._v_dot(column([(1, 0)]), column([(-1, 0)]), column(lower_k), column(lower_j),
                       np.zeros(1, dtype=np.int64), *kappa)
    assert tuple(int(v[0]) for v in vector) == without


def test_schedule_meets_dependencies():
    time = qr.schedule(iterations=200)
    slots = [(t % qr.PERIOD) // 2 for t in time.values()]
    assert len(set(slots)) == len(slots) == qr.DU_SLOTS
    for op, t in time.items():
        for dep, latency in qr._deps(op):
            assert t >= time[dep] + latency
        if op[0] == 'U':
            assert (t % qr.PERIOD) // 2 not in qr.U_FORBIDDEN


def test_set_cycles():
    # 100 blocks enter one a period. The last one has its weight phase W_AGE periods later
    # and its 96 words leave in the next period, from cycle 16, through a 3-stage pipeline.
    cycles = (qr.BLOCKS_PER_SET + qr.W_AGE) * qr.PERIOD + 16 + 96 + 3
    assert cycles == 11035
    assert cycles <= 12000
