import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys


def run(bench, out, kind, offset, fault, variant, extra):
    name = 'none' if kind == 'none' else f'{kind}{offset:+d}'
    log = out / f'{name}.log'
    args = [bench, f'+event={kind}', f'+offset={offset}', f'+variant={variant}', f'+slot_extra={extra}']
    if fault:
        args.append(f'+fault={fault}')
    try:
        proc = subprocess.run(args, capture_output=True, text=True, timeout=120)
        text = proc.stdout + proc.stderr
        code = proc.returncode
    except subprocess.TimeoutExpired:
        text, code = 'time-out\n', -1
    log.write_text(text)
    return name, offset, code, text


def parse(text):
    digests = {int(m[1]): (m[2], m[3]) for m in
               re.finditer(r'^DIGEST (\d+) det (\w+) \d+ pre (\w+) \d+$', text, re.M)}
    waits = re.search(r'^WAITS det (\d+) pre (\d+) errors det (\d+) pre (\d+) '
                      r'last_nonzero det (-?\d+) pre (-?\d+)$', text, re.M)
    switch = re.search(r'^SWITCH det (-?\d+)', text, re.M)
    summary = re.search(r'^(\d+) passed, (\d+) failed$', text, re.M)
    compare = re.search(r'^COMPARE (\d+) (\d+)$', text, re.M)
    digests['compared'] = range(int(compare[1]), int(compare[2]) + 1) if compare else range(0)
    return digests, waits, switch, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('bench')
    parser.add_argument('out')
    parser.add_argument('--kind', default='relock')
    parser.add_argument('--first', type=int, default=-200)
    parser.add_argument('--last', type=int, default=93)
    parser.add_argument('--step', type=int, default=1)
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--fault', default='')
    parser.add_argument('--variant', default='plain')
    parser.add_argument('--slot-extra', type=int, default=0)
    parser.add_argument('--must-fail', default='',
                        help='check that must fail at one position or more under the fault')
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name, _, code, text = run(args.bench, out, 'none', 0, '', args.variant, args.slot_extra)
    reference, _, _, summary = parse(text)
    failed = 0
    if code != 0 or not summary or summary[2] != '0' or not reference['compared'] or any(s not in reference for s in reference['compared']):
        print(f'FAIL run without an event did not pass, see {out}/none.log')
        failed += 1

    offsets = list(range(args.first, args.last + 1, args.step))
    if args.last not in offsets:
        offsets.append(args.last)
    rows = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run, args.bench, out, args.kind, o, args.fault, args.variant, args.slot_extra) for o in offsets]
        for job in jobs:
            name, offset, code, text = job.result()
            digests, waits, switch, summary = parse(text)
            problems = []
            if code != 0 or not summary or summary[2] != '0':
                problems += [line for line in text.splitlines() if line.startswith('FAIL')][:3] or [f'exit {code}']
            if not waits or not switch:
                problems.append('no WAITS or SWITCH line')
            for s in reference['compared']:
                if digests.get(s) != reference.get(s):
                    problems.append(f'slot {s} differs from the run without an event')
            rows.append((offset, waits, switch, problems, text))
            if problems:
                failed += 1

    print(f'{"offset":>6} {"det switch":>10} {"det wait":>8} {"pre wait":>8} {"refused":>7} '
          f'{"det last":>8} {"pre last":>8}  result')
    for offset, waits, switch, problems, _ in rows:
        if waits and switch:
            print(f'{offset:6d} {int(switch[1]):10d} {waits[1]:>8} {waits[2]:>8} '
                  f'{int(waits[3]) + int(waits[4]):7d} {waits[5]:>8} {waits[6]:>8}  '
                  + ('pass' if not problems else 'FAIL ' + '; '.join(problems)))
        else:
            print(f'{offset:6d} ' + 'FAIL ' + '; '.join(problems))
    total = len(rows)
    print(f'{args.kind}, {args.variant}, slots {args.slot_extra} cycles longer: {total - sum(1 for r in rows if r[3])} of {total} positions passed, '
          f'offsets {offsets[0]} to {offsets[-1]} cycles in steps of {args.step}')
    if args.must_fail:
        pattern = re.compile(rf'^FAIL {re.escape(args.must_fail)} +\d+ evaluated', re.M)
        caught = [r[0] for r in rows if pattern.search(r[4])]
        print(f'fault {args.fault or out.name}: {args.must_fail} failed at {len(caught)} of {total} positions'
              + (f', first at offset {caught[0]}' if caught else ''))
        return 0 if caught else 1
    print(f'{total + 1 - failed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
