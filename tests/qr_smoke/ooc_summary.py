import json
import pathlib
import re
import sys


def summary(directory):
    log = (directory / 'pnr.log').read_text()
    freqs = re.findall(r'Max frequency for clock\s+\'?([^\':]+)\'?:\s+([0-9.]+) MHz', log)
    if not freqs:
        raise SystemExit(f'{directory}: no timing line in pnr.log')
    report = json.loads((directory / 'report.json').read_text())
    used = {name: value['used'] for name, value in report['utilization'].items()}
    return float(freqs[-1][1]), used


def main():
    target = float(sys.argv[1])
    met = 0
    first_met = False
    for index, name in enumerate(sys.argv[2:]):
        freq, used = summary(pathlib.Path(name))
        cells = ', '.join(f'{k} {used[k]}' for k in ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW',
                                                     'MULT18X18D', 'DP16KD') if k in used)
        print(f'{name}: {freq:.2f} MHz against {target:.0f}, {cells}')
        met += freq >= target
        first_met = first_met or (index == 0 and freq >= target)
    print(f'{met} of {len(sys.argv) - 2} seeds meet {target:.0f} MHz')
    # The first directory is the committed seed, which must meet the target.
    if not first_met:
        raise SystemExit(1)


if __name__ == '__main__':
    main()
