import numpy as np
import pytest

from mimo import system

BLOCKS = 2000


@pytest.fixture(scope='module')
def run():
    return system.simulate(BLOCKS, seed=101)


@pytest.fixture(scope='module')
def hermitian_run():
    return system.simulate(500, seed=102, modes=('mmse',), hermitian_precoder=True)


def show(result, path):
    print(path, 'fixed', np.round(result[path]['fixed'], 2), 'float',
          np.round(result[path]['float'], 2))


def test_uplink_mmse_bar(run):
    show(run, 'mmse')
    assert run['blocks'] >= 2000
    assert system.misses(run, 'mmse', system.UPLINK_BAR_DB) == []


def test_uplink_zf_bar(run):
    show(run, 'zf')
    assert system.misses(run, 'zf', system.UPLINK_BAR_DB) == []


def test_uplink_conjugate_bar(run):
    # The fixed chain comes out ahead here, because the 8-bit soft symbols clip the large
    # interference of conjugate detection.
    show(run, 'conjugate')
    assert system.misses(run, 'conjugate', system.UPLINK_BAR_DB) == []
    assert np.all(run['conjugate']['fixed'] - run['conjugate']['float'] > -1.5)
    assert np.all(run['conjugate']['float'] > -7.0)


def test_downlink_bar(run):
    show(run, 'downlink')
    assert system.misses(run, 'downlink', system.DOWNLINK_BAR_DB) == []


def test_downlink_hermitian_fails(hermitian_run):
    show(hermitian_run, 'downlink')
    assert len(system.misses(hermitian_run, 'downlink', system.DOWNLINK_BAR_DB)) == 6


def test_clipping_rare(run):
    clipped = run['clipped']
    assert clipped['rx'] / clipped['rx_components'] < 1e-5
    assert clipped['tx'] == 0


def test_scale_within_bound_margin(run):
    # 22 against 15 sqrt(2) at least, and up to 1.118 more from each magnitude bound
    least = 20 * np.log10(22 / (15 * np.sqrt(2)))
    worst = 20 * np.log10(1.118**2 * 22 / (15 * np.sqrt(2)))
    loss = run['scale_loss_db']
    print('scale loss dB mean %.2f range %.2f to %.2f' % (loss.mean(), loss.min(), loss.max()))
    assert loss.size == BLOCKS // 100
    assert loss.min() >= least - 0.001
    assert loss.max() <= worst + 0.1


def test_bar_check_catches_excess():
    result = {'mmse': {'fixed': np.full(6, -33.0), 'float': np.full(6, -34.0)}}
    result['mmse']['fixed'][4] = -33.6
    assert [user for user, _ in system.misses(result, 'mmse', 0.5)] == [0, 1, 2, 3, 5]
    result['mmse']['fixed'][:] = np.nan
    assert len(system.misses(result, 'mmse', 0.5)) == 6
