import numpy as np

from . import calibration, channel, detector, float_ref, precoder, qr, scale
from .estimator import estimate
from .evm import EvmAccumulator, equalize
from .formats import (ANTENNAS, USERS, G_RX, NOISE_VAR, PILOT_GAIN, SOFT_UNIT, BLOCK_SUBCARRIERS, UPLINK_DATA_SYMBOLS,
                      DOWNLINK_SYMBOLS, BLOCKS_PER_SLOT, QAM_NORM)
from .pilots import block_pilots
from .qam import random_indices, index_to_levels

SEGMENT_BLOCKS = 500                        # blocks between RF relocks, one chunk of work
SIGMA2 = qr.SIGMA2_RESET                    # 30 dB at G_rx = 192
GAIN = qr.GAIN_RESET
CALIBRATION_LOSS_DB = 0.0                  # calibration pilot level at the receiver against its TX level

UPLINK_BAR_DB = 0.5
DOWNLINK_BAR_DB = 0.1


# ONE SEGMENT

def draw_segment(rng, blocks, calibration_loss_db=CALIBRATION_LOSS_DB):
    factors = channel.draw_factors(rng)
    h = channel.draw_channel(rng, blocks)
    pilots = block_pilots(blocks)
    up_index = random_indices(rng, (blocks, USERS, BLOCK_SUBCARRIERS * UPLINK_DATA_SYMBOLS))
    down_index = random_indices(rng, (blocks, USERS, BLOCK_SUBCARRIERS * DOWNLINK_SYMBOLS))
    pilot_samples = channel.uplink_samples(rng, h, factors, pilots / np.sqrt(2.0))
    up_levels = index_to_levels(up_index)
    data_samples = channel.uplink_samples(rng, h, factors, up_levels / QAM_NORM)
    coupling = channel.draw_coupling(rng, calibration.BLOCKS)
    loop = G_RX * 10.0**(calibration_loss_db / 20.0)
    calibration_rx = channel.calibration_samples(rng, coupling, factors,
                                                 calibration.transmit_slot(), loop)
    return dict(factors=factors, h=h, pilots=pilots, pilot_samples=pilot_samples,
                up_levels=up_levels, data_samples=data_samples,
                down_levels=index_to_levels(down_index), calibration_rx=calibration_rx)


# UPLINK

def uplink_fixed(segment, mode):
    pilot_int, pilot_clipped = channel.radio_quantize(segment['pilot_samples'])
    data_int, data_clipped = channel.radio_quantize(segment['data_samples'])
    h_int = estimate(pilot_int, segment['pilots'])
    weights = qr.qr_weights_blocks(h_int, mode, SIGMA2, GAIN)
    soft = detector.detect(weights, data_int)
    return dict(weights=weights, soft=soft, clipped=pilot_clipped + data_clipped,
                components=2 * (pilot_int.size + data_int.size))


def uplink_float(segment, mode):
    h = float_ref.float_channel_estimate(segment['pilot_samples'], segment['pilots'])
    weights = float_ref.float_weights(h, mode)
    return dict(weights=weights, symbols=float_ref.float_detect(weights, segment['data_samples']))


# DOWNLINK

def downlink_fixed(segment, weights, hermitian_precoder=False):
    """TX samples of the card, slot by slot, with the clipped count and the tables used."""
    rx, _ = channel.radio_quantize(segment['calibration_rx'])
    table, table_bound, valid = calibration.coefficients(rx)
    if not valid:
        raise ValueError('calibration table invalid')

    mantissas, exponents = precoder.compress(weights)
    if hermitian_precoder:
        mantissas = np.conj(mantissas)
    samples = np.zeros(weights.shape[:1] + (ANTENNAS, segment['down_levels'].shape[-1]),
                       dtype=complex)
    scales = np.zeros(weights.shape[0])
    clipped = 0
    for first in range(0, weights.shape[0], BLOCKS_PER_SLOT):
        slot = slice(first, first + BLOCKS_PER_SLOT)
        blocks = np.arange(weights.shape[0])[slot] % calibration.BLOCKS
        slot_scale = scale.slot_scale(scale.weight_bound(mantissas[slot], exponents[slot]),
                                      table_bound)
        sums = precoder.precode(mantissas[slot], segment['down_levels'][slot])
        samples[slot], count = precoder.correct(sums, exponents[slot], table[blocks], slot_scale)
        scales[slot] = slot_scale.value()
        clipped += count
    return dict(samples=samples, clipped=clipped, scales=scales, table=table,
                mantissas=mantissas, exponents=exponents)


def downlink_float(segment, weights, scales):
    """c D_b W^T x with float weights, exact r_a/t_a and the card's own slot scale."""
    factors = segment['factors']
    ratio = factors.receive / factors.transmit
    coefficients = np.broadcast_to(ratio / ratio[0], weights.shape[:1] + ratio.shape)
    card_units = scales * qr_scale() * calibration.COEFFICIENT_ONE
    return float_ref.float_precode(weights, coefficients, segment['down_levels'], card_units)


def qr_scale():
    """Weight LSB per unit of float weight, gain 2^8 / (2 sqrt(2) G_rx)."""
    return GAIN * 2.0**8 / (PILOT_GAIN * G_RX)


def scale_loss_db(fixed):
    """Card scale against the exact peak bound of its own weights and coefficients, per slot."""
    weights = fixed['mantissas'] * 2.0**fixed['exponents'][:, None, None]
    blocks = np.arange(weights.shape[0]) % calibration.BLOCKS
    coefficients = fixed['table'][blocks] / calibration.COEFFICIENT_ONE
    bound = float_ref.precoder_bound(weights, coefficients)
    exact = float_ref.slot_scale(bound, BLOCKS_PER_SLOT) / calibration.COEFFICIENT_ONE
    return 20.0 * np.log10(exact[::BLOCKS_PER_SLOT] / fixed['scales'][::BLOCKS_PER_SLOT])


# RUN

def simulate(blocks, seed=1, modes=float_ref.MODES, hermitian_precoder=False,
             calibration_loss_db=CALIBRATION_LOSS_DB):
    """EVM per user of the fixed-point chain and of the float reference, in dB."""
    if 'mmse' not in modes:
        raise ValueError('the downlink needs the MMSE weights')
    rng = np.random.default_rng(seed)
    uplink = {mode: (EvmAccumulator(USERS), EvmAccumulator(USERS)) for mode in modes}
    downlink = (EvmAccumulator(USERS), EvmAccumulator(USERS))
    clipped = {'rx': 0, 'rx_components': 0, 'tx': 0, 'tx_components': 0}
    tx_power = 0.0
    scale_losses = []

    done = 0
    while done < blocks:
        size = min(SEGMENT_BLOCKS, blocks - done)
        segment = draw_segment(rng, size, calibration_loss_db)
        reference = segment['up_levels'] / QAM_NORM

        # UPLINK
        for mode in modes:
            fixed = uplink_fixed(segment, mode)
            floating = uplink_float(segment, mode)
            uplink[mode][0].add(fixed['soft'] / SOFT_UNIT, reference)
            uplink[mode][1].add(floating['symbols'], reference)
            if mode == 'mmse':
                mmse_fixed, mmse_float = fixed, floating
        clipped['rx'] += mmse_fixed['clipped']
        clipped['rx_components'] += mmse_fixed['components']

        # DOWNLINK
        # Both chains see the same user noise, 30 dB below the float reference's mean
        # received power over the segment.
        fixed = downlink_fixed(segment, mmse_fixed['weights'], hermitian_precoder)
        tx_fixed = fixed['samples']
        tx_float = downlink_float(segment, mmse_float['weights'], fixed['scales'])
        scale_losses.append(scale_loss_db(fixed))
        clipped['tx'] += fixed['clipped']
        clipped['tx_components'] += 2 * tx_fixed.size
        tx_power += np.sum(np.abs(tx_fixed)**2)
        g = channel.downlink_channel(segment['h'], segment['factors'])
        clean_float = g @ tx_float
        noise_var = NOISE_VAR * np.mean(np.abs(clean_float)**2)
        noise = channel.complex_noise(rng, clean_float.shape, noise_var)
        symbols = segment['down_levels'] / QAM_NORM
        downlink[0].add(equalize(g @ tx_fixed + noise, symbols), symbols)
        downlink[1].add(equalize(clean_float + noise, symbols), symbols)

        done += size

    clipped['tx_rms'] = float(np.sqrt(tx_power / (clipped['tx_components'] / 2)))
    result = {'blocks': blocks, 'seed': seed, 'clipped': clipped,
              'scale_loss_db': np.concatenate(scale_losses),
              'hermitian_precoder': hermitian_precoder}
    for mode in modes:
        result[mode] = {'fixed': uplink[mode][0].db(), 'float': uplink[mode][1].db()}
    result['downlink'] = {'fixed': downlink[0].db(), 'float': downlink[1].db()}
    return result


# BARS

def misses(result, path, bar):
    """Users whose fixed-point EVM is more than bar dB above the float reference."""
    excess = result[path]['fixed'] - result[path]['float']
    return [(user, float(value)) for user, value in enumerate(excess) if not value <= bar]
