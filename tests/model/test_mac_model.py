import numpy as np
import pytest

from mimo.detector import detect, accumulate, complex_product_3m
from mimo.precoder import (compress, precode, correct, scaled_coefficient, block_exponent,
                           downlink_sinr)
from mimo.scale import (Scale, magnitude, block_bound, weight_bound, coefficient_bound,
                        slot_scale, exact_scale, PEAK_FACTOR)
from mimo import calibration
from mimo.calibration import Reciprocity
from mimo.formats import split_int, join_int


def random_complex(rng, shape, bits):
    top = 2**(bits - 1)
    return join_int(rng.integers(-top, top, shape), rng.integers(-top, top, shape))


def random_levels(rng, shape):
    return join_int(2 * rng.integers(0, 16, shape) - 15, 2 * rng.integers(0, 16, shape) - 15)


# DETECTOR

def test_detect_against_float():
    rng = np.random.default_rng(1)
    w = random_complex(rng, (40, 6, 16), 17)
    y = random_complex(rng, (40, 16, 12), 12)
    soft = detect(w, y)
    exact = w @ y
    assert np.max(np.abs(exact.real)) < 2**52
    reference = np.clip(np.floor(exact.real / 2**16 + 0.5), -128, 127) + 1j * np.clip(
        np.floor(exact.imag / 2**16 + 0.5), -128, 127)
    assert np.array_equal(soft, reference)


def test_detect_small_weights_unsaturated():
    rng = np.random.default_rng(2)
    w = random_complex(rng, (200, 6, 16), 9)
    y = random_complex(rng, (200, 16), 12)
    soft = detect(w, y)
    exact = np.einsum('nua,na->nu', w, y) / 2**16
    assert np.max(np.abs(soft - exact)) <= np.sqrt(0.5) + 1e-12
    assert np.max(np.abs(soft.real)) < 127


def test_detect_shapes():
    rng = np.random.default_rng(3)
    w = random_complex(rng, (6, 16), 17)
    y = random_complex(rng, (16, 5), 12)
    assert detect(w, y[:, 0]).shape == (6,)
    assert detect(w, y).shape == (6, 5)
    assert np.array_equal(detect(w, y)[:, 2], detect(w, y[:, 2]))
    assert detect(w[None].repeat(3, 0), y[None].repeat(3, 0)).shape == (3, 6, 5)


def test_detect_extremes():
    w = np.full((6, 16), -65536 - 65536j)
    y = np.full(16, -2048 - 2048j)
    acc_i, acc_q = accumulate(w, y)
    assert acc_i[0] == 0 and acc_q[0] == 16 * 2 * 65536 * 2048
    assert acc_q[0] < 2**33
    assert np.all(detect(w, y) == 127j)
    assert np.all(detect(-w - 1 - 1j, y) == -128j)
    with pytest.raises(ValueError):
        detect(w - 1, y)


def test_three_multiplier_operands_fit_18_bits():
    values_w = np.array([-65536, -65535, 0, 65535])
    values_y = np.array([-2048, 2047, 0, -1])
    for w_i in values_w:
        for w_q in values_w:
            for y_i in values_y:
                for y_q in values_y:
                    k1, k2, k3, re, im = complex_product_3m(w_i, w_q, y_i, y_q)
                    assert -2**17 <= w_i + w_q < 2**17
                    assert -2**12 <= y_q - y_i < 2**12 and -2**12 <= y_i + y_q < 2**12
                    assert re == w_i * y_i - w_q * y_q and im == w_i * y_q + w_q * y_i


# PRECODER

def test_block_exponent_rule():
    w = np.zeros((7, 6, 16), dtype=complex)
    peaks = [2047, 2048, -2048, -2049, 4096, 65535, -65536]
    for n, peak in enumerate(peaks):
        w[n, 3, 5] = 1j * peak
    assert list(block_exponent(w)) == [0, 1, 1, 1, 2, 5, 6]


def test_compress_rounding():
    rng = np.random.default_rng(4)
    w = random_complex(rng, (300, 6, 16), 17)
    w = join_int(*[part >> rng.integers(0, 7, (300, 1, 1)) for part in split_int(w)])
    m, e = compress(w)
    m_i, m_q = split_int(m)
    assert m_i.min() >= -2048 and m_i.max() <= 2047
    error = m * 2.0**e[:, None, None] - w
    limit = np.where(e > 0, 2.0**(e - 1), 0.0)[:, None, None]
    saturated = (m_i == 2047) | (m_q == 2047)
    assert np.all((np.abs(error.real) <= limit) | saturated)
    assert np.all((np.abs(error.imag) <= limit) | saturated)
    assert np.array_equal(m[e == 0], w[e == 0])


def test_precode_is_plain_transpose():
    rng = np.random.default_rng(5)
    m = random_complex(rng, (20, 6, 16), 12)
    x = random_levels(rng, (20, 6, 12))
    s = precode(m, x)
    assert np.array_equal(s, np.swapaxes(m, -1, -2) @ x)
    assert not np.array_equal(s, np.conj(np.swapaxes(m, -1, -2)) @ x)
    assert np.array_equal(precode(m[0], x[0, :, 3]), s[0, :, 3])
    extreme = precode(np.full((6, 16), -2048 - 2048j), np.full(6, -15 + 15j))
    assert np.all(extreme == 6 * 61440)


# SCALE

def test_magnitude_rule_bounds_modulus():
    rng = np.random.default_rng(6)
    v = random_complex(rng, 100000, 13)
    assert np.all(magnitude(v) >= np.abs(v))
    assert magnitude(np.array([3 + 4j]))[0] == 6 and magnitude(np.array([-5 + 0j]))[0] == 5


def test_slot_scale_floor():
    rng = np.random.default_rng(7)
    for _ in range(500):
        s = rng.integers(1, 2**rng.integers(2, 32), 16)
        b = rng.integers(1, 3072, 16)
        scale = slot_scale(s, b)
        exact = exact_scale(s, b)
        assert 2**16 <= scale.mantissa < 2**17
        assert scale.value() <= exact
        assert scale.value() >= exact * (1 - 2**-16)
    assert slot_scale(np.zeros(16, dtype=int), np.ones(16, dtype=int)) == Scale(0, 0)


def worst_levels(m, b):
    """Levels that push every antenna's output towards the bound, one vector per antenna."""
    x = np.zeros(m.shape[:-2] + (6, 16), dtype=complex)
    rotated = m * b[..., None, :]
    phase = np.angle(rotated)
    corners = np.array([15 + 15j, -15 + 15j, -15 - 15j, 15 - 15j])
    pick = np.argmin(np.abs(np.angle(corners[None, None, None, :] * np.exp(1j * phase[..., None]))
                            ), axis=-1)
    x[...] = corners[pick]
    return x


def test_correction_never_exceeds_full_scale():
    rng = np.random.default_rng(8)
    blocks = 100
    for trial in range(6):
        w = random_complex(rng, (blocks, 6, 16), 17)
        w = join_int(*[part >> rng.integers(0, 7, (blocks, 1, 1)) for part in split_int(w)])
        m, e = compress(w)
        b = join_int(rng.integers(-1400, 1400, (blocks, 16)), rng.integers(-1400, 1400, (blocks, 16)))
        b[:, 0] = 512
        scale = slot_scale(weight_bound(m, e), coefficient_bound(b))
        x = worst_levels(m, b)
        s = precode(m, x)
        t, clipped = correct(s, e, b, scale)
        assert clipped == 0
        diagonal = np.abs(np.diagonal(t, axis1=-2, axis2=-1))
        assert np.max(np.abs(t.real)) <= 2047 and np.max(np.abs(t.imag)) <= 2047
        ideal = scale.value() * b[..., :, None] * s * 2.0**e[:, None, None]
        assert np.max(np.abs(t - ideal)) < 1.0
        assert np.max(diagonal) > 0.5 * 2047 / np.sqrt(2)


def test_peak_factor_covers_largest_level():
    assert PEAK_FACTOR >= 15 * np.sqrt(2)
    assert PEAK_FACTOR == int(np.ceil(15 * np.sqrt(2)))


def test_directed_worst_component():
    """Mantissas at -45 degrees, where the magnitude rule is loosest, and every level at +45."""
    m = np.full((1, 6, 16), 1447 - 1447j)
    e = np.array([6])
    b = np.full((1, 16), 512 + 0j)
    scale = slot_scale(weight_bound(m, e), coefficient_bound(b))
    s = precode(m, np.full((1, 6), 15 + 15j))
    assert np.all(s == 6 * 1447 * 15 * 2)
    t, clipped = correct(s, e, b, scale)
    expected = 2047 * (6 * 1447 * 15 * 2) / (PEAK_FACTOR * 6 * (1447 + 724))
    assert clipped == 0
    assert np.max(np.abs(t.real - expected)) <= 1.0
    assert np.max(np.abs(t.imag)) == 0


def test_correction_against_float():
    rng = np.random.default_rng(9)
    m = random_complex(rng, (50, 6, 16), 12)
    e = rng.integers(0, 7, 50)
    b = random_complex(rng, (50, 16), 11)
    x = random_levels(rng, (50, 6, 12))
    s = precode(m, x)
    scale = slot_scale(weight_bound(m, e), coefficient_bound(b))
    t, clipped = correct(s, e, b, scale)
    ideal = scale.value() * b[..., :, None] * s * 2.0**e[:, None, None]
    assert clipped == 0
    gain = scale.value() * np.abs(b[..., :, None]) * 2.0**e[:, None, None]
    coefficient_step = np.sqrt(0.5) * np.abs(s) / 2**19
    assert np.all(np.abs(t - ideal) <= np.sqrt(0.5) + 2 * gain + coefficient_step + 1e-9)
    t_muted, _ = correct(s, e, b, scale, mute=True)
    assert not np.any(t_muted)


def test_scaled_coefficient_saturates_not_wraps():
    cb = scaled_coefficient(np.array([2047 - 2048j]), 6, Scale(2**17 - 1, 12))
    assert cb[0] == 131071 - 131072j


# DOWNLINK CONVENTION

def test_downlink_transpose_convention():
    rng = np.random.default_rng(10)
    transpose = downlink_sinr(rng, 400, hermitian=False)
    hermitian = downlink_sinr(rng, 400, hermitian=True)
    assert np.median(transpose) > 35.0
    assert np.median(hermitian) < 0.0


def test_downlink_fixed_chain():
    rng = np.random.default_rng(11)
    blocks, users, antennas = 200, 6, 16
    h = (rng.standard_normal((blocks, antennas, users))
         + 1j * rng.standard_normal((blocks, antennas, users))) / np.sqrt(2)
    r = np.exp(1j * rng.uniform(0, 2 * np.pi, antennas)) * 10**(rng.uniform(-1, 1, antennas) / 20)
    t = np.exp(1j * rng.uniform(0, 2 * np.pi, antennas)) * 10**(rng.uniform(-1, 1, antennas) / 20)
    h_ul = r[None, :, None] * h
    h_h = np.conj(np.swapaxes(h_ul, -1, -2))
    w_float = np.linalg.solve(h_h @ h_ul + 1e-3 * np.eye(users), h_h)
    gain = 2**15 / np.max(np.abs(w_float))
    w = np.round(gain * w_float.real) + 1j * np.round(gain * w_float.imag)
    ratio = (r / t) / (r[0] / t[0])
    b = np.round(512 * ratio.real) + 1j * np.round(512 * ratio.imag)
    b = np.broadcast_to(b, (blocks, antennas))
    m, e = compress(w)
    scale = slot_scale(weight_bound(m, e), coefficient_bound(b))
    x = random_levels(rng, (blocks, users, 24))
    tx, clipped = correct(precode(m, x), e, b, scale)
    g = np.swapaxes(h, -1, -2) * t[None, None, :]
    received = g @ tx
    estimate = np.sum(received * np.conj(x), axis=-1) / np.sum(np.abs(x)**2, axis=-1)
    error = received - estimate[..., None] * x
    evm_db = 10 * np.log10(np.sum(np.abs(error)**2) / np.sum(np.abs(estimate[..., None] * x)**2))
    assert clipped == 0
    assert evm_db < -30.0


# CALIBRATION

def test_calibration_pattern():
    tx = calibration.transmit_slot()
    senders = np.count_nonzero(tx, axis=-1)
    assert np.all(senders[0:6] == 1) and np.all(senders[6] == 0)
    assert np.all(tx[0, :, 0] != 0)
    for antenna in range(1, 16):
        used = np.nonzero(tx[..., antenna])
        assert len(used[0]) == 400
        assert np.all(np.bincount(used[1] // 12, minlength=100) == 4)
    assert set(np.unique(np.abs(tx[tx != 0].real))) == {1024}


def radio_loop(rng, r, t, snr_db=None):
    """RX samples of a calibration slot through a reciprocal flat-per-block channel."""
    tx = calibration.transmit_slot()
    blocks = calibration.BLOCKS
    air = (rng.standard_normal((blocks, 16, 16)) + 1j * rng.standard_normal((blocks, 16, 16))) * 0.3
    air = air + np.swapaxes(air, -1, -2)
    link = r[None, :, None] * air * t[None, None, :]
    rx = np.zeros_like(tx)
    for symbol in range(7):
        x = tx[symbol].reshape(blocks, 12, 16)
        y = np.einsum('bij,bkj->bki', link, x)
        if snr_db is not None:
            y += 10**(-snr_db / 20) * 300 * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))
        y[..., :] = np.where(np.abs(x).sum(axis=-1, keepdims=True) > 0, y, y)
        rx[symbol] = y.reshape(1200, 16)
    for symbol in range(7):
        for k in range(1200):
            senders = np.nonzero(tx[symbol, k])[0]
            if len(senders):
                rx[symbol, k, senders] = 0
    rx = np.clip(np.round(rx.real), -2048, 2047) + 1j * np.clip(np.round(rx.imag), -2048, 2047)
    return rx


def test_calibration_recovers_ratio():
    rng = np.random.default_rng(12)
    r = np.exp(1j * rng.uniform(0, 2 * np.pi, 16)) * 10**(rng.uniform(-1, 1, 16) / 20)
    t = np.exp(1j * rng.uniform(0, 2 * np.pi, 16)) * 10**(rng.uniform(-1, 1, 16) / 20)
    rx = radio_loop(rng, r, t)
    b, bound, ok = calibration.coefficients(rx)
    assert ok
    expected = 512 * (r / t) / (r[0] / t[0])
    assert np.all(b[:, 0] == 512)
    error = np.abs(b - expected[None, :]) / np.abs(expected[None, :])
    assert np.median(error) < 0.01
    assert np.all(bound >= np.abs(b).max(axis=0))


def test_calibration_division_exact():
    h1 = np.array([3000 + 400j, -7 + 0j, 12000 - 12000j, 5 + 5j])
    h2 = np.array([1000 + 0j, 1 + 0j, -1 + 0j, 0j])
    b, ok = calibration.divide(h1, h2)
    assert list(ok) == [True, True, True, False]
    assert b[0] == 512 + 68j                   # 512 * 3 / 3 = 512, 512 * 0.4 / 3 = 68.27
    assert b[1] == -1195                       # -7 * 512 / 3 = -1194.67
    assert b[2] == -2047 + 2047j
    assert b[3] == 0


# VALIDITY AND RELOCK

def test_start_up_muted_until_both_measured():
    state = Reciprocity()
    assert state.slot_type(2) == 3
    assert state.slot_type(2) == 2
    state.capture_start()
    state.capture_end()
    state.pre_freeze()
    assert state.pre_slot_start()
    state.pilot_received()
    state.set_complete()
    assert state.soft_mute() is False


def test_relock_between_pilot_and_set_completion():
    state = Reciprocity()
    state.slot_type(2)
    state.capture_start()
    state.capture_end()
    state.pre_freeze()
    state.pre_slot_start()
    state.pilot_received()
    state.set_complete()
    assert not state.soft_mute()
    state.pilot_received()
    state.relock()
    state.set_complete()
    assert state.soft_mute()
    assert state.slot_type(2) == 3
    state.capture_start()
    state.capture_end()
    state.pre_freeze()
    assert state.pre_slot_start()
    state.pilot_received()
    state.set_complete()
    assert not state.soft_mute()


def test_relock_discards_calibration_in_progress():
    state = Reciprocity()
    assert state.slot_type(2) == 3
    state.capture_start()
    state.relock()
    state.capture_end()
    state.pre_freeze()
    state.pre_slot_start()
    assert not state.table_valid
    assert state.slot_type(2) == 3
