from dataclasses import dataclass

import numpy as np

from .formats import (ANTENNAS, USERS, G_RX, NOISE_VAR, FACTOR_SPREAD_DB, SAMPLE_BITS,
                      quantize_complex)


@dataclass
class RadioFactors:
    receive: np.ndarray         # r_a, card receive chain
    transmit: np.ndarray        # t_a, card transmit chain
    user_transmit: np.ndarray   # p_u, uplink
    user_receive: np.ndarray    # q_u, downlink


def draw_factor(rng, count):
    amplitude = 10.0**(rng.uniform(-FACTOR_SPREAD_DB, FACTOR_SPREAD_DB, count) / 20.0)
    phase = rng.uniform(0.0, 2.0 * np.pi, count)
    return amplitude * np.exp(1j * phase)


def draw_factors(rng):
    """One draw of every radio factor, held until the next RF relock."""
    return RadioFactors(receive=draw_factor(rng, ANTENNAS),
                        transmit=draw_factor(rng, ANTENNAS),
                        user_transmit=draw_factor(rng, USERS),
                        user_receive=draw_factor(rng, USERS))


def draw_channel(rng, blocks):
    shape = (blocks, ANTENNAS, USERS)
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2.0)


def complex_noise(rng, shape, variance):
    return np.sqrt(variance / 2.0) * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def uplink_channel(h, factors):
    """D_r H D_p for every block, shape (blocks, 16, 6)."""
    return factors.receive[..., :, None] * h * factors.user_transmit[..., None, :]


def downlink_channel(h, factors):
    """G = D_q H^T D_t for every block, shape (blocks, 6, 16)."""
    return (factors.user_receive[..., :, None] * np.swapaxes(h, -1, -2)
            * factors.transmit[..., None, :])


def uplink_samples(rng, h, factors, x, noise_var=NOISE_VAR):
    """Received samples in LSB before quantization, x of shape (blocks, 6, vectors)."""
    clean = uplink_channel(h, factors) @ x
    noise = complex_noise(rng, clean.shape, noise_var)
    return G_RX * (clean + noise)


def draw_coupling(rng, blocks, antennas=ANTENNAS):
    """Symmetric antenna-to-antenna paths of the array, unit magnitude, one phase per block."""
    phase = rng.uniform(0.0, 2.0 * np.pi, (blocks, antennas, antennas))
    upper = np.triu(np.exp(1j * phase), 1)
    return upper + np.swapaxes(upper, -1, -2)


def calibration_samples(rng, coupling, factors, tx, loop_norm, noise_var=NOISE_VAR):
    """RX samples in LSB of a calibration slot before quantization.

    tx: (symbols, subcarriers, 16) TX samples. A pilot of amplitude loop_norm through a unit
    path arrives at G_rx, with the uplink's thermal noise.
    """
    subcarriers = tx.shape[1]
    block_of = np.arange(subcarriers) // (subcarriers // coupling.shape[0])
    sent = factors.transmit * tx / loop_norm
    path = coupling[block_of]                                   # (subcarrier, rx, tx)
    received = factors.receive * np.einsum('kra,ska->skr', path, sent)
    return G_RX * (received + complex_noise(rng, received.shape, noise_var))


def radio_quantize(samples):
    return quantize_complex(samples, SAMPLE_BITS)
