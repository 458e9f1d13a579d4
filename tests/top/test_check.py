import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import check                                                       # noqa: E402
import scenario                                                    # noqa: E402

HERE = Path(__file__).resolve().parent
CONFIG = HERE.parents[1] / 'tests' / 'cases' / 'top' / 'short.cfg'
TRIGGER = 300.0e6
SLOT = 500.0e6
TX_START = TRIGGER + 4 * SLOT - 80.0e6              # TX link start of slot 4
WINDOW_START = TX_START - 13.0e6                    # a window 12 us later than the L2's 25 us
LOST_GROUPS = range(364, 368)                       # RX blocks 500 to 503 of slot 3


def pack_soft(values):
    real = np.asarray(values.real, dtype=np.int64) & 0xFF
    imag = np.asarray(values.imag, dtype=np.int64) & 0xFF
    return (real << 8) | imag


@pytest.fixture(scope='module')
def model():
    config = scenario.read_config(CONFIG)
    truth = scenario.draw(config)
    weights = scenario.weights_from_pilot(truth['rx'][0][1], 'mmse')
    soft = scenario.soft_symbols(weights, truth['rx'][0][3])
    for group in LOST_GROUPS:
        soft[3 * group:3 * group + 3] = 0
    table, bound, _ = scenario.coefficient_table(truth['cal'][0])
    keep = np.ones(scenario.VECTORS * scenario.USERS, dtype=bool)
    lost = list(range(15 * 875, 15 * 878))           # blocks k = 1000 to 1002
    keep[lost] = False
    tx = scenario.tx_samples_masked(weights, table, bound, truth['dn'][4], keep)
    tx = tx.reshape(scenario.VECTORS, scenario.ANTENNAS)
    low, high = check.late_window_range(WINDOW_START, TX_START)
    tx[(low + high) // 2:] = 0                         # late window
    return dict(soft=pack_soft(soft.reshape(-1)), tx=scenario.pack_samples(tx.reshape(-1)),
                cal=scenario.pack_samples(scenario.calibration_tx()), late_from=(low + high) // 2,
                weights=weights, table=table, bound=bound, truth=truth)


def counter_values(model):
    """Counts at the end of the model-made run: pilot 1, uplink slots 1 and 3 with 12 vectors
    lost at corrupted headers, downlink slots 2 (calibration) and 4 with the late window."""
    late_zero = scenario.VECTORS - model['late_from']
    tail = check.late_window_tail(WINDOW_START, TX_START, model['late_from'])[0]
    values = dict.fromkeys(check.COUNTERS, 0)
    values.update(SMP_WORDS=190000, TX_WORDS=2 * 44800, SOFT_VECTORS=2 * scenario.VECTORS - 12,
                  QAM_VECTORS=2 * scenario.VECTORS, EST_PILOTS=1, SETS_PUBLISHED=1, QAM_MISSING=late_zero,
                  QAM_LATE=late_zero - tail, RX_RELOCKS=1)
    return values


def counter_text(values, pilot=(1, 0), start_changes=None):
    start = dict.fromkeys(check.COUNTERS, 0)
    start.update(SMP_WORDS=20000, RX_RELOCKS=1)
    start.update(start_changes or {})
    lines = [f'counter {name} start 1 {start[name]} 710000000' for name in check.COUNTERS]
    lines += [f'counter EST_PILOTS pilot1 1 {pilot[0]} 1021875000',
              f'counter SETS_PUBLISHED pilot1 1 {pilot[1]} 1023875000']
    lines += [f'counter {name} end 1 {values[name]} 2900000000' for name in values]
    return ''.join(line + '\n' for line in lines)


def write_run(run, model, soft=None, tx=None, cal=None, log='12 passed, 0 failed', late=4, counters=None,
              pilot=(1, 0), start_changes=None):
    run.mkdir(parents=True, exist_ok=True)
    pilot_end = TRIGGER + SLOT + 71.875e6
    (run / 'events.txt').write_text(
        f'trigger {TRIGGER:.0f}\nslots 5\nlate {late}\ncrc 3\nlock 700000000\n'
        f'set 1 {pilot_end:.0f} {pilot_end + 180.0e6:.0f}\nreset eth_rx_clk 1300000000 1303000000\n'
        + counter_text(counter_values(model) if counters is None else counters, pilot, start_changes))
    (run / 'rx_errors.txt').write_text(''.join(f'0 3 {500 + k} 0\n' for k in range(4)))
    (run / 'rx_slots.txt').write_text(''.join(f'{slot} 0 0 {int(slot == 2)}\n' for slot in range(6)))
    (run / 'dn_errors.txt').write_text(''.join(f'1 4 {1000 + k} 0\n' for k in range(3)))
    (run / 'up_windows.txt').write_text(f'0 3 3 3840 0 1 {TRIGGER + 3 * SLOT + 100.0e6:.0f}\n')
    (run / 'dn_windows.txt').write_text(f'0 4 16000 {WINDOW_START:.0f}\n')
    words = model['soft'] if soft is None else soft
    (run / 'up_w000.hex').write_text(''.join(f'{w:04x}\n' for w in words))
    (run / 'tx_slots.txt').write_text('0 2 3840 0 5000 1\n0 4 3840 0 100000 0\n')
    words = model['cal'] if cal is None else cal
    (run / 'tx_f0_s02.hex').write_text(''.join(f'{w:06x}\n' for w in words))
    words = model['tx'] if tx is None else tx
    (run / 'tx_f0_s04.hex').write_text(''.join(f'{w:06x}\n' for w in words))
    (run / 'sim.log').write_text(log + '\n')


def run_check(run):
    result = subprocess.run([sys.executable, str(HERE / 'check.py'), str(CONFIG), str(run),
                             '--log', str(run / 'sim.log')], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_model_run_passes(tmp_path, model):
    write_run(tmp_path, model)
    code, out = run_check(tmp_path)
    assert code == 0, out
    assert out.splitlines()[-1].endswith(' 0 failed')


def test_soft_symbol_error_fails(tmp_path, model):
    soft = model['soft'].copy()
    soft[12345] ^= 1
    write_run(tmp_path, model, soft=soft)
    assert run_check(tmp_path)[0] != 0


def test_tx_sample_error_fails(tmp_path, model):
    tx = model['tx'].copy()
    tx[99999] ^= 1 << 12
    write_run(tmp_path, model, tx=tx)
    assert run_check(tmp_path)[0] != 0


def test_tx_offset_by_one_sample_fails(tmp_path, model):
    write_run(tmp_path, model, tx=np.roll(model['tx'], 1))
    assert run_check(tmp_path)[0] != 0


def test_calibration_pilot_error_fails(tmp_path, model):
    cal = model['cal'].copy()
    cal[0] = 0
    write_run(tmp_path, model, cal=cal)
    assert run_check(tmp_path)[0] != 0


def test_lost_indices_as_index_zero_fail(tmp_path, model):
    indices = model['truth']['dn'][4].copy()
    indices[15 * 875:15 * 878] = 0
    tx = scenario.tx_samples(model['weights'], model['table'], model['bound'], indices)
    tx = tx.reshape(scenario.VECTORS, scenario.ANTENNAS)
    tx[model['late_from']:] = 0
    write_run(tmp_path, model, tx=scenario.pack_samples(tx.reshape(-1)))
    assert run_check(tmp_path)[0] != 0


def test_zero_suffix_without_late_window_fails(tmp_path, model):
    write_run(tmp_path, model, late=-1)
    assert run_check(tmp_path)[0] != 0


def test_late_window_losing_its_first_vectors_fails(tmp_path, model):
    samples = scenario.unpack_samples(model['tx']).reshape(scenario.VECTORS, scenario.ANTENNAS)
    full = scenario.unpack_samples(write_full_tx(model)).reshape(scenario.VECTORS, scenario.ANTENNAS)
    samples[model['late_from']:] = full[model['late_from']:]
    samples[:40] = 0
    write_run(tmp_path, model, tx=scenario.pack_samples(samples.reshape(-1)))
    assert run_check(tmp_path)[0] != 0


def test_late_window_losing_too_early_fails(tmp_path, model):
    samples = scenario.unpack_samples(model['tx']).reshape(scenario.VECTORS, scenario.ANTENNAS)
    samples[1000:] = 0
    write_run(tmp_path, model, tx=scenario.pack_samples(samples.reshape(-1)))
    assert run_check(tmp_path)[0] != 0


def test_soft_symbols_of_a_dropped_group_fail(tmp_path, model):
    config = scenario.read_config(CONFIG)
    truth = scenario.draw(config)
    soft = model['soft'].copy()
    full = pack_soft(scenario.soft_symbols(model['weights'], truth['rx'][0][3]).reshape(-1))
    first = 6 * 3 * LOST_GROUPS[0]
    soft[first:first + 6] = full[first:first + 6]     # vector 1092 has all its samples
    write_run(tmp_path, model, soft=soft)
    assert run_check(tmp_path)[0] != 0


def write_full_tx(model):
    keep = np.ones(scenario.VECTORS * scenario.USERS, dtype=bool)
    keep[15 * 875:15 * 878] = False
    tx = scenario.tx_samples_masked(model['weights'], model['table'], model['bound'],
                                    model['truth']['dn'][4], keep)
    return scenario.pack_samples(tx)


def test_bench_failure_fails(tmp_path, model):
    write_run(tmp_path, model, log='11 passed, 1 failed')
    assert run_check(tmp_path)[0] != 0


def test_missing_summary_fails(tmp_path, model):
    write_run(tmp_path, model, log='%Error: crashed')
    assert run_check(tmp_path)[0] != 0


def test_counters_swapped_fail(tmp_path, model):
    values = counter_values(model)
    values['QAM_UNMATCHED'], values['QAM_LATE'] = values['QAM_LATE'], values['QAM_UNMATCHED']
    write_run(tmp_path, model, counters=values)
    code, out = run_check(tmp_path)
    assert code != 0 and 'FAIL counter QAM_LATE at the end' in out


def test_pilot_and_set_counts_swapped_fail(tmp_path, model):
    write_run(tmp_path, model, pilot=(0, 1))
    code, out = run_check(tmp_path)
    assert code != 0 and 'FAIL counter EST_PILOTS and SETS_PUBLISHED after the estimate' in out


def test_counter_on_a_stream_event_fails(tmp_path, model):
    values = counter_values(model)
    values['DET_OVERRUNS'] = values['SOFT_VECTORS']
    write_run(tmp_path, model, counters=values)
    code, out = run_check(tmp_path)
    assert code != 0 and 'FAIL counter DET_OVERRUNS at the end' in out


def test_missing_counter_read_fails(tmp_path, model):
    values = counter_values(model)
    del values['RX_RELOCKS']
    write_run(tmp_path, model, counters=values)
    assert run_check(tmp_path)[0] != 0


def test_counter_running_before_the_traffic_fails(tmp_path, model):
    write_run(tmp_path, model, start_changes={'TX_CLIPPED': 20000})
    code, out = run_check(tmp_path)
    assert code != 0 and 'FAIL counter TX_CLIPPED once the links are up' in out


def test_missing_vectors_in_a_calibration_slot_fail(tmp_path, model):
    values = counter_values(model)
    values['QAM_MISSING'] += 2
    write_run(tmp_path, model, counters=values)
    code, out = run_check(tmp_path)
    assert code != 0 and 'FAIL counter QAM_MISSING at the end' in out


def write_unclaimed_run(run, model, lost_vectors):
    """Slot 4 without the late window and the parity errors, after an unclaimed window of slot 3."""
    values = counter_values(model)
    values.update(QAM_MISSING=lost_vectors, QAM_LATE=0)
    tx = scenario.tx_samples(model['weights'], model['table'], model['bound'], model['truth']['dn'][4])
    tx = tx.reshape(scenario.VECTORS, scenario.ANTENNAS)
    tx[:lost_vectors] = 0
    write_run(run, model, tx=scenario.pack_samples(tx.reshape(-1)), late=-1, counters=values)
    (run / 'dn_errors.txt').write_text('')
    with open(run / 'events.txt', 'a') as events:
        events.write('unclaimed 4 3 lane_clk\n')


def test_window_after_an_unclaimed_window_passes(tmp_path, model):
    write_unclaimed_run(tmp_path, model, 0)
    code, out = run_check(tmp_path)
    assert code == 0, out
    assert 'PASS TX slot 4 after the unclaimed window of slot 3 (lane_clk reset): every vector' in out


def test_window_after_an_unclaimed_window_losing_two_vectors_fails(tmp_path, model):
    write_unclaimed_run(tmp_path, model, 2)
    code, out = run_check(tmp_path)
    assert code != 0
    assert ('FAIL TX slot 4 after the unclaimed window of slot 3 (lane_clk reset): every vector precoded and '
            'sent, 2 of 8400 differ (2 of them zero, the first vector 0)') in out
