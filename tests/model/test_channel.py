import numpy as np

from mimo import calibration, channel
from mimo.float_ref import float_weights
from mimo.formats import G_RX, NOISE_VAR, SAMPLE_MAX, SAMPLE_MIN, FACTOR_SPREAD_DB


def test_rayleigh_statistics():
    rng = np.random.default_rng(11)
    h = channel.draw_channel(rng, 20000)
    assert h.shape == (20000, 16, 6)
    assert abs(np.mean(np.abs(h)**2) - 1.0) < 0.01
    assert abs(np.var(h.real) - 0.5) < 0.005
    assert abs(np.var(h.imag) - 0.5) < 0.005
    assert abs(np.mean(h)) < 0.005
    assert abs(np.mean(h.real * h.imag)) < 0.005

    # Rayleigh amplitude: P(|h|^2 > 3) = exp(-3)
    assert abs(np.mean(np.abs(h)**2 > 3.0) - np.exp(-3.0)) < 0.002

    # independent entries and independent blocks
    flat = h.reshape(20000, -1)
    correlation = np.abs(flat.conj().T @ flat) / 20000
    off_diagonal = correlation[~np.eye(96, dtype=bool)]
    assert off_diagonal.max() < 0.04
    assert abs(np.mean(h[1:] * np.conj(h[:-1]))) < 0.005


def test_radio_factors():
    rng = np.random.default_rng(12)
    draws = channel.draw_factor(rng, 200000)
    amplitude_db = 20 * np.log10(np.abs(draws))
    assert amplitude_db.min() >= -FACTOR_SPREAD_DB and amplitude_db.max() <= FACTOR_SPREAD_DB
    assert abs(np.mean(amplitude_db)) < 0.01
    assert abs(np.mean(draws / np.abs(draws))) < 0.01
    first, second = channel.draw_factors(rng), channel.draw_factors(rng)
    assert first.receive.shape == (16,) and first.user_receive.shape == (6,)
    assert np.all(first.receive != second.receive) and np.all(first.transmit != first.receive)


def test_uplink_noise_and_level():
    rng = np.random.default_rng(13)
    factors = channel.draw_factors(rng)
    h = channel.draw_channel(rng, 4000)
    x = np.zeros((4000, 6, 12), dtype=complex)
    x[:, 2, :] = np.exp(2j * np.pi * rng.random((4000, 12)))
    y = channel.uplink_samples(rng, h, factors, x)
    expected = G_RX * channel.uplink_channel(h, factors) @ x
    noise = (y - expected) / G_RX
    assert abs(np.mean(np.abs(noise)**2) / NOISE_VAR - 1.0) < 0.01

    # one unit-power user through the channel: mean power G_rx^2 |r_a p_u|^2
    gain = np.abs(factors.receive[:, None] * factors.user_transmit[2])**2
    power = np.mean(np.abs(expected)**2, axis=(0, 2)) / G_RX**2
    assert np.all(np.abs(power / gain[:, 0] - 1.0) < 0.05)


def test_uplink_structure():
    rng = np.random.default_rng(14)
    factors = channel.draw_factors(rng)
    h = channel.draw_channel(rng, 3)
    effective = channel.uplink_channel(h, factors)
    for a in range(16):
        for u in range(6):
            expect = factors.receive[a] * h[:, a, u] * factors.user_transmit[u]
            assert np.allclose(effective[:, a, u], expect)


def test_reciprocity():
    rng = np.random.default_rng(15)
    factors = channel.draw_factors(rng)
    h = channel.draw_channel(rng, 200)
    g = channel.downlink_channel(h, factors)
    for a in range(16):
        for u in range(6):
            expect = factors.user_receive[u] * h[:, a, u] * factors.transmit[a]
            assert np.allclose(g[:, u, a], expect)

    # exact calibration and ZF weights of the uplink make the downlink diagonal
    weights = float_weights(channel.uplink_channel(h, factors), 'zf')
    ratio = factors.receive / factors.transmit
    coefficients = ratio / ratio[0]
    effective = g @ (coefficients[:, None] * np.swapaxes(weights, -1, -2))
    expect = (factors.user_receive / factors.user_transmit) / ratio[0]
    assert np.allclose(effective, np.eye(6) * expect, atol=1e-9)

    # the Hermitian transpose leaves the users mixed
    effective_h = g @ (coefficients[:, None] * np.conj(np.swapaxes(weights, -1, -2)))
    leak = np.abs(effective_h - np.eye(6) * np.diagonal(effective_h, axis1=1, axis2=2)[:, None])
    assert np.median(leak.max(axis=(1, 2))) > 0.1


def test_calibration_loop_reciprocal():
    rng = np.random.default_rng(16)
    factors = channel.draw_factors(rng)
    coupling = channel.draw_coupling(rng, calibration.BLOCKS)
    assert np.allclose(coupling, np.swapaxes(coupling, -1, -2))
    assert np.allclose(np.abs(coupling[:, 0, 1:]), 1.0)
    rx = channel.calibration_samples(rng, coupling, factors, calibration.transmit_slot(),
                                     G_RX, noise_var=0.0)
    samples, clipped = channel.radio_quantize(rx)
    assert clipped == 0
    table, _, valid = calibration.coefficients(samples)
    ratio = factors.receive / factors.transmit
    exact = ratio / ratio[0]
    assert valid
    assert np.abs(table / calibration.COEFFICIENT_ONE - exact).max() < 3.0 / 512


def test_radio_quantize():
    value = np.array([0.5, -0.5, 1.49, -1.51, 2047.4, 2047.6, -2048.4, -2048.6, 5000]) * (1 + 1j)
    samples, clipped = channel.radio_quantize(value)
    expect = np.array([1, 0, 1, -2, 2047, 2047, -2048, -2048, 2047])
    assert np.array_equal(samples.real, expect) and np.array_equal(samples.imag, expect)
    assert clipped == 6
    assert samples.real.max() <= SAMPLE_MAX and samples.real.min() >= SAMPLE_MIN
