import argparse
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mimo import system  # noqa: E402


def table(result, paths):
    lines = ['%-10s %-6s %s' % ('path', 'chain', ' '.join('  user%d' % u for u in range(6)))]
    for path in paths:
        for chain in ('fixed', 'float'):
            lines.append('%-10s %-6s %s' % (path, chain,
                                            ' '.join('%7.2f' % v for v in result[path][chain])))
        excess = result[path]['fixed'] - result[path]['float']
        lines.append('%-10s %-6s %s' % (path, 'delta', ' '.join('%7.2f' % v for v in excess)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--blocks', type=int, default=2000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--hermitian', action='store_true', help='precode with W^H')
    parser.add_argument('--calibration-loss-db', type=float, default=system.CALIBRATION_LOSS_DB,
                        help='calibration pilot level at the receiver below its TX level')
    parser.add_argument('--output')
    args = parser.parse_args()

    start = time.time()
    result = system.simulate(args.blocks, seed=args.seed, hermitian_precoder=args.hermitian,
                             calibration_loss_db=args.calibration_loss_db)
    paths = ('mmse', 'zf', 'conjugate', 'downlink')

    lines = ['blocks %d, seed %d, precoder %s, calibration loss %.1f dB' % (
        args.blocks, args.seed, 'W^H' if args.hermitian else 'W^T', args.calibration_loss_db)]
    lines.append('EVM in dB per user')
    lines += table(result, paths)
    clipped = result['clipped']
    lines.append('rx clipped %d of %d components (%.2e)' % (
        clipped['rx'], clipped['rx_components'], clipped['rx'] / clipped['rx_components']))
    lines.append('tx clipped %d of %d components, RMS %.1f LSB' % (
        clipped['tx'], clipped['tx_components'], clipped['tx_rms']))

    loss = result['scale_loss_db']
    lines.append('scale below exact peak bound: mean %.2f dB, range %.2f to %.2f dB over %d slots' % (
        loss.mean(), loss.min(), loss.max(), loss.size))

    # BARS
    failed = False
    for path, bar in (('mmse', system.UPLINK_BAR_DB), ('downlink', system.DOWNLINK_BAR_DB)):
        miss = system.misses(result, path, bar)
        state = 'FAIL users %s' % [user for user, _ in miss] if miss else 'pass'
        lines.append('bar %s within %.2f dB: %s' % (path, bar, state))
        failed |= bool(miss)
    lines.append('time %.0f s' % (time.time() - start))

    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.output:
        Path(args.output).write_text(text)
    return 1 if failed else 0


if __name__ == '__main__':
    np.seterr(all='raise')
    sys.exit(main())
