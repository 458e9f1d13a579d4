import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'model'))

from mimo import calibration, channel, detector, precoder, qr, scale           # noqa: E402
from mimo.estimator import estimate_symbol                                      # noqa: E402
from mimo.formats import ANTENNAS, USERS, G_RX                                  # noqa: E402
from mimo.pilots import block_pilots                                            # noqa: E402
from mimo.qam import index_to_levels, random_indices                            # noqa: E402

SLOTS = 20                      # slots of a full-length frame
SYMBOLS = 7
SUBCARRIERS = 1200
BLOCKS = 100
SAMPLES = SYMBOLS * SUBCARRIERS * ANTENNAS
VECTORS = SYMBOLS * SUBCARRIERS
TYPE_CODES = {'U': 0, 'P': 1, 'D': 2, 'C': 3}


# CONFIGURATION

def read_config(path):
    """Run settings. `frame` is the slots a frame, `slots` the slots that are drawn and
    `factor_sets` the sets of radio factors, one more for each relock in the run."""
    config = {'seed': 1, 'mode': 'mmse', 'kind': 'top', 'frames': 1, 'slots': SLOTS, 'frame': SLOTS,
              'factor_sets': 1}
    for line in Path(path).read_text().splitlines():
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        key, value = line.split(None, 1)
        config[key] = value.strip()
    for key in ('seed', 'frames', 'slots', 'frame', 'factor_sets'):
        config[key] = int(config[key])
    if not 4 <= config['frame'] <= SLOTS:
        raise ValueError('a frame has 4 to 20 slots')
    schedule = config['schedule'].split()
    if len(schedule) != config['frame'] or any(code not in TYPE_CODES for code in schedule):
        raise ValueError(f'schedule needs {config["frame"]} slot types out of U P D C')
    config['schedule'] = schedule
    return config


def schedule_word(schedule):
    """40-bit schedule register, slot s in bits 2s+1:2s."""
    return sum(TYPE_CODES[code] << (2 * slot) for slot, code in enumerate(schedule))


# SAMPLE FORMATS

def pack_samples(values):
    """Integer complex samples to 24-bit words {I[11:0], Q[11:0]}."""
    real = np.asarray(values.real, dtype=np.int64) & 0xFFF
    imag = np.asarray(values.imag, dtype=np.int64) & 0xFFF
    return (real << 12) | imag


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    real = (words >> 12) & 0xFFF
    imag = words & 0xFFF
    real = np.where(real >= 2048, real - 4096, real)
    imag = np.where(imag >= 2048, imag - 4096, imag)
    return real + 1j * imag


def unpack_soft(words):
    words = np.asarray(words, dtype=np.int64)
    real = (words >> 8) & 0xFF
    imag = words & 0xFF
    real = np.where(real >= 128, real - 256, real)
    imag = np.where(imag >= 128, imag - 256, imag)
    return real + 1j * imag


def block_to_slot_order(values):
    """(100, 16, 84) per block with vector v = 12 symbol + k, to (7, 1200, 16) slot order."""
    per_block = values.reshape(BLOCKS, ANTENNAS, SYMBOLS, 12)
    return np.transpose(per_block, (2, 0, 3, 1)).reshape(SYMBOLS, SUBCARRIERS, ANTENNAS)


def slot_to_block_order(values):
    """(7, 1200, 16) slot order to (100, 16, 84) per block."""
    per_symbol = np.asarray(values).reshape(SYMBOLS, BLOCKS, 12, ANTENNAS)
    return np.transpose(per_symbol, (1, 3, 0, 2)).reshape(BLOCKS, ANTENNAS, SYMBOLS * 12)


def levels_to_block_order(levels):
    """(8400, 6) levels by vector to (100, 6, 84) per block."""
    per_symbol = np.asarray(levels).reshape(SYMBOLS, BLOCKS, 12, USERS)
    return np.transpose(per_symbol, (1, 3, 0, 2)).reshape(BLOCKS, USERS, SYMBOLS * 12)


# SCENARIO

def uplink_slot(rng, h, factors, code):
    levels = index_to_levels(random_indices(rng, (BLOCKS, USERS, SYMBOLS * 12)))
    x = levels / np.sqrt(170.0)
    if code == 'P':
        x[:, :, :12] = block_pilots(BLOCKS) / np.sqrt(2.0)
    received = channel.uplink_samples(rng, h, factors, x)
    quantized, _ = channel.radio_quantize(received)
    return pack_samples(block_to_slot_order(quantized).reshape(-1))


def calibration_response(rng, coupling, factors):
    cal_rx = channel.calibration_samples(rng, coupling, factors, calibration.transmit_slot(), G_RX)
    cal_quantized, _ = channel.radio_quantize(cal_rx)
    return pack_samples(cal_quantized.reshape(-1))


def draw(config):
    """Every random draw of a run, in a fixed order so that the checker can repeat it.

    truth['rx'][f][slot] and truth['cal'][f] are the RX samples that the radio plays with
    factor set f. Every frame repeats the samples and indices of its slot index.
    """
    rng = np.random.default_rng(config['seed'])
    schedule = config['schedule'][:config['slots']]
    truth = {'rx': [{}], 'dn': {}, 'cal': [], 'factors': []}
    if config['kind'] == 'loopback':
        for slot, code in enumerate(schedule):
            if code in 'UP':
                truth['rx'][0][slot] = rng.integers(0, 1 << 24, SAMPLES)
            if code == 'D':
                truth['dn'][slot] = rng.integers(0, 256, VECTORS * USERS)
        return truth

    factors = channel.draw_factors(rng)
    h = channel.draw_channel(rng, BLOCKS)
    truth['h'] = h
    truth['factors'].append(factors)
    for slot, code in enumerate(schedule):
        if code in 'UP':
            truth['rx'][0][slot] = uplink_slot(rng, h, factors, code)
        if code == 'D':
            truth['dn'][slot] = random_indices(rng, VECTORS * USERS)
    coupling = channel.draw_coupling(rng, calibration.BLOCKS)
    truth['cal'].append(calibration_response(rng, coupling, factors))

    # every relock draws new transmit and receive factors for the same air channel
    for _ in range(1, config['factor_sets']):
        factors = channel.draw_factors(rng)
        truth['factors'].append(factors)
        truth['rx'].append({slot: uplink_slot(rng, h, factors, code)
                            for slot, code in enumerate(schedule) if code in 'UP'})
        truth['cal'].append(calibration_response(rng, coupling, factors))
    return truth


def write_hex(path, words, digits):
    path.write_text(''.join(f'{int(w):0{digits}x}\n' for w in words))


def generate(config_path, out_dir):
    config = read_config(config_path)
    truth = draw(config)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob('rx_*.hex')) + list(out.glob('dn_*.hex')):
        stale.unlink()
    for factor_set, pages in enumerate(truth['rx']):
        prefix = 'rx' if factor_set == 0 else f'rx_f{factor_set}'
        for slot, words in pages.items():
            write_hex(out / f'{prefix}_s{slot:02d}.hex', words, 6)
    for slot, words in truth['dn'].items():
        write_hex(out / f'dn_s{slot:02d}.hex', words, 2)
    for factor_set, words in enumerate(truth['cal']):
        prefix = 'rx' if factor_set == 0 else f'rx_f{factor_set}'
        write_hex(out / f'{prefix}_cal.hex', words, 6)
    (out / 'schedule.txt').write_text(f'{schedule_word(config["schedule"]):010x}\n')


# REFERENCE CHAIN

def weights_from_pilot(rx_words, mode):
    """Detection weights (100, 6, 16) from the pilot symbol of one RX slot."""
    samples = unpack_samples(rx_words).reshape(SYMBOLS, SUBCARRIERS, ANTENNAS)
    h = estimate_symbol(samples[0])
    return qr.qr_weights_blocks(h, mode, qr.SIGMA2_RESET, qr.GAIN_RESET)


def soft_symbols(weights, rx_words):
    """Soft symbols of a slot as (8400, 6) integer complex, vector = symbol 1200 + subcarrier."""
    y = slot_to_block_order(unpack_samples(rx_words).reshape(SYMBOLS, SUBCARRIERS, ANTENNAS))
    soft = detector.detect(weights, y)                      # (100, 6, 84)
    per_block = soft.reshape(BLOCKS, USERS, SYMBOLS, 12)
    return np.transpose(per_block, (2, 0, 3, 1)).reshape(VECTORS, USERS)


def coefficient_table(cal_words):
    rx = unpack_samples(cal_words).reshape(SYMBOLS, SUBCARRIERS, ANTENNAS)
    table, bound, valid = calibration.coefficients(rx)
    return table, bound, valid


def tx_samples(weights, table, table_bound, indices):
    """TX samples of a downlink slot in slot order, flat (134400,) integer complex."""
    mantissas, exponents = precoder.compress(weights)
    slot_scale = scale.slot_scale(scale.weight_bound(mantissas, exponents), table_bound)
    levels = levels_to_block_order(index_to_levels(np.asarray(indices).reshape(VECTORS, USERS)))
    sums = precoder.precode(mantissas, levels)
    samples, _ = precoder.correct(sums, exponents, table, slot_scale)
    return block_to_slot_order(samples).reshape(-1)


def tx_clipped(weights, table, table_bound, indices):
    """Components that the correction clamps in a downlink slot."""
    mantissas, exponents = precoder.compress(weights)
    slot_scale = scale.slot_scale(scale.weight_bound(mantissas, exponents), table_bound)
    levels = levels_to_block_order(index_to_levels(np.asarray(indices).reshape(VECTORS, USERS)))
    sums = precoder.precode(mantissas, levels)
    return precoder.correct(sums, exponents, table, slot_scale)[1]


def tx_samples_masked(weights, table, table_bound, indices, keep):
    """As tx_samples, with the user symbols where keep is False sent as zero symbols."""
    mantissas, exponents = precoder.compress(weights)
    slot_scale = scale.slot_scale(scale.weight_bound(mantissas, exponents), table_bound)
    levels = index_to_levels(np.asarray(indices)) * np.asarray(keep)
    levels = levels_to_block_order(levels.reshape(VECTORS, USERS))
    sums = precoder.precode(mantissas, levels)
    samples, _ = precoder.correct(sums, exponents, table, slot_scale)
    return block_to_slot_order(samples).reshape(-1)


def calibration_tx():
    return calibration.transmit_slot().reshape(-1)


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: scenario.py CONFIG OUT_DIR')
    generate(sys.argv[1], sys.argv[2])
