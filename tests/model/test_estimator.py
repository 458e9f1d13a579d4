import numpy as np

from mimo import channel
from mimo.estimator import estimate, float_estimate, estimate_symbol, store_words
from mimo.formats import G_RX, PILOT_GAIN, is_integer_complex
from mimo.pilots import block_pilots, pilot_sequence, prbs15, pilot_owner


def test_prbs_first_bits():
    first = '11111111111111100000000000000100'
    assert ''.join(str(bit) for bit in prbs15(32)) == first
    sequence = pilot_sequence()
    assert np.all(sequence[:7] == -1 - 1j) and sequence[7] == -1 + 1j


def test_prbs_register_form():
    register = 0x7FFF
    bits = []
    for _ in range(2400):
        bits.append(register & 1)
        feedback = (register ^ (register >> 1)) & 1
        register = (feedback << 14) | (register >> 1)
    assert np.array_equal(prbs15(2400), bits)


def test_prbs_period():
    bits = prbs15(2 * 32767 + 10)
    assert np.array_equal(bits[:10], bits[32767:32777])
    assert not np.array_equal(bits[:100], bits[1:101])
    assert abs(np.mean(bits[:32767]) - 0.5) < 0.001


def test_pilot_grid():
    grid = block_pilots(101)
    sequence = pilot_sequence()
    assert set(np.unique(sequence)) == {1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j}
    for user in range(6):
        for k in range(12):
            owned = k in (user, user + 6)
            assert np.all((grid[:, user, k] != 0) == owned)
    assert np.array_equal(grid[7, :, :].sum(axis=0), sequence[84:96])
    assert np.array_equal(grid[100], grid[0])
    assert np.array_equal(pilot_owner(np.array([0, 5, 6, 11, 12, 1199])), [0, 5, 0, 5, 0, 5])


def test_estimate_exact():
    rng = np.random.default_rng(21)
    pilots = block_pilots(40)
    samples = rng.integers(-2048, 2048, (40, 16, 12)) + 1j * rng.integers(-2048, 2048, (40, 16, 12))
    h = estimate(samples, pilots)
    assert is_integer_complex(h, 17)
    for b in range(0, 40, 7):
        for a in range(16):
            for u in range(6):
                expect = sum(complex(samples[b, a, k]) * complex(pilots[b, u, k]).conjugate()
                             for k in (u, u + 6))
                assert h[b, a, u] == expect


def test_estimate_extremes():
    pilots = block_pilots(1)
    samples = np.full((1, 16, 12), -2048 - 2048j)
    h = estimate(samples, pilots)
    assert np.abs(h.real).max() == 8192 and np.abs(h.imag).max() <= 8192


def test_estimate_scale():
    rng = np.random.default_rng(22)
    factors = channel.draw_factors(rng)
    h = channel.draw_channel(rng, 200)
    pilots = block_pilots(200)
    samples = channel.uplink_samples(rng, h, factors, pilots / np.sqrt(2.0), noise_var=0.0)
    effective = channel.uplink_channel(h, factors)
    assert np.allclose(float_estimate(samples, pilots), PILOT_GAIN * G_RX * effective)
    quantized, _ = channel.radio_quantize(samples)
    error = estimate(quantized, pilots) - PILOT_GAIN * G_RX * effective
    assert np.abs(error).max() < 3.0


def test_store_layout():
    rng = np.random.default_rng(23)
    symbol = rng.integers(-2048, 2048, (1200, 16)) + 1j * rng.integers(-2048, 2048, (1200, 16))
    words = store_words(estimate_symbol(symbol))
    assert words.shape == (9600,)
    sequence = pilot_sequence()
    for b, u, a in ((0, 0, 0), (37, 4, 11), (99, 5, 15)):
        k1, k2 = 12 * b + u, 12 * b + u + 6
        expect = symbol[k1, a] * np.conj(sequence[k1]) + symbol[k2, a] * np.conj(sequence[k2])
        assert words[b * 96 + u * 16 + a] == expect
