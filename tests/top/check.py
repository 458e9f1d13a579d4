import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import scenario                                                              # noqa: E402
from scenario import SAMPLES, VECTORS, USERS, ANTENNAS, SLOTS               # noqa: E402

SLOT_PS = 500.0e6
L_RX_PS = 80.0e6
L_TX_PS = 80.0e6
PRECODER_LEAD_PS = 640 * 1.0e6 / 122.88
DOWN_BLOCK_PS = 16 * 1.0e6 / 122.88
RELEASE_PS = 16 * 1.0e6 / 92.16 / 3          # the release emits three vectors every 16 core_clk cycles
LATE_EDGE = 200                             # vectors, two down-link blocks at the release's 2.8% gain
SUMMARY = re.compile(r'^(\d+) passed, (\d+) failed$')


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, what):
        if condition:
            self.passed += 1
            print(f'PASS {what}')
        else:
            self.failed += 1
            print(f'FAIL {what}')


# RUN RECORDS

def read_events(run):
    events = {'set': {}, 'noset': set(), 'reset': [], 'late': -1, 'crc': -1}
    path = run / 'events.txt'
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        part = line.split()
        if not part:
            continue
        if part[0] == 'set':
            done = float(part[3])
            if done > 0:
                events['set'][int(part[1])] = done
        elif part[0] == 'noset':
            events['noset'].add(int(part[1]))
        elif part[0] == 'reset':
            events['reset'].append((part[1], float(part[2]), float(part[3])))
        elif part[0] in ('trigger', 'lock'):
            events[part[0]] = float(part[1])
        elif part[0] in ('slots', 'late', 'crc'):
            events[part[0]] = int(part[1])
    return events


def read_hex(path, digits):
    values, known = [], []
    for line in path.read_text().split():
        if line == '-' * digits:
            values.append(0)
            known.append(False)
        else:
            values.append(int(line, 16))
            known.append(True)
    return np.array(values, dtype=np.int64), np.array(known)


def read_table(path):
    if not path.exists():
        return []
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


# TIMELINE

def air_start(events, slot):
    return events['trigger'] + slot * SLOT_PS


def active_pilot(events, slot, boundary):
    """The latest pilot slot before `slot` whose set was complete at the reader's boundary.

    A core_clk reset empties the weight readers, so a set published before it is not used.
    """
    cleared = max([first for name, first, last in events['reset']
                   if name == 'core_clk' and first < boundary], default=None)
    best = None
    for pilot, done in events['set'].items():
        if pilot < slot and done < boundary and (cleared is None or done > cleared):
            if best is None or pilot > best:
                best = pilot
    return best


def disturbed(events, start, end):
    """A reset of a data-path domain overlapping [start, end) leaves the slot unchecked.

    A qr_clk reset only drops the set in progress, which the set events show, and an
    eth_rx_clk reset touches the host port alone.
    """
    return [name for name, first, last in events['reset']
            if name not in ('eth_rx_clk', 'qr_clk') and first < end and last + 20.0e6 > start]


# UPLINK

def lost_vectors(rx_errors, slot):
    """Vectors of the detector groups that miss a word of a corrupted block.

    The RX link drops every word that touches the block, and the detector drops a group of
    three vectors (16 words) whole when any of its words is missing.
    """
    vectors = set()
    for frame, err_slot, block, training in rx_errors:
        if int(err_slot) != slot or int(training):
            continue
        first = 35 * int(block)
        for word in range(first // 3, (first + 34) // 3 + 1):
            group = word // 16
            vectors.update(range(3 * group, 3 * group + 3))
    return vectors


def check_uplink(tally, config, truth, events, run, weights):
    windows = read_table(run / 'up_windows.txt')
    rx_errors = read_table(run / 'rx_errors.txt')
    checked = 0
    for index, global_slot, slot, blocks, bad, complete, start in windows:
        index, global_slot, slot = int(index), int(global_slot), int(slot)
        code = config['schedule'][slot]
        name = f'up window {index} (slot {global_slot})'
        tally.check(global_slot % SLOTS == slot, f'{name}: spare-block slot index {slot} matches its time')
        if global_slot < 1 or slot not in truth['rx'] or code not in 'UP':
            print(f'INFO {name}: slot type {code}, no played samples, not compared')
            continue
        boundary = air_start(events, global_slot) + L_RX_PS
        start_ps, end_ps = boundary, boundary + SLOT_PS
        if disturbed(events, start_ps - SLOT_PS, end_ps):
            print(f'INFO {name}: slot overlaps a domain reset, not compared')
            continue
        pilot = active_pilot(events, global_slot, boundary)
        if pilot is None:
            words, known = read_hex(run / f'up_w{index:03d}.hex', 4)
            tally.check(np.all(words[known] == 0),
                        f'{name}: no weight set before the slot, every soft symbol zero')
            continue
        expected = scenario.soft_symbols(weights[pilot], truth['rx'][slot])
        if code == 'P':
            expected[:scenario.SUBCARRIERS] = 0            # the pilot symbol is not detected
        expected = expected.reshape(-1)
        words, known = read_hex(run / f'up_w{index:03d}.hex', 4)
        got = scenario.unpack_soft(words)
        tally.check(known.all(), f'{name}: every up-link block received')
        lost = lost_vectors(rx_errors, slot)
        mask = np.ones(VECTORS, dtype=bool)
        mask[list(lost)] = False
        symbol_mask = np.repeat(mask, USERS)
        wrong = np.count_nonzero((got != expected) & symbol_mask & known)
        tally.check(wrong == 0, f'{name}: soft symbols bit-exact with the model on weights of pilot slot '
                                f'{pilot}, {wrong} of {np.count_nonzero(symbol_mask)} differ')
        if lost:
            zero = np.count_nonzero((got == 0) & ~symbol_mask & known)
            tally.check(zero == USERS * len(lost),
                        f'{name}: {len(lost)} vectors in groups with a word of a corrupted RX header, '
                        f'{zero} of their {USERS * len(lost)} soft symbols sent as zero')
        checked += 1
    tally.check(checked > 0, f'uplink windows compared bit-exact: {checked}')


# DOWNLINK

def late_window_range(window_start, tx_start):
    """First vector that a late window loses, for a down-link latency of 1 us and of 0.

    The release emits vector v about (v + 1) RELEASE_PS after the precoder's slot start and
    drops it if it has not arrived by then. The vector is complete at the end of the down-link
    block that holds its last index. The release gains on the link, so a window that opens
    too late loses its vectors from this point to the end of the slot.
    """
    vector = np.arange(VECTORS)
    group = (USERS * vector + USERS - 1) // 15
    block = 8 * (group // 7) + group % 7
    arrival = window_start + (block + 1) * DOWN_BLOCK_PS
    tick = tx_start - PRECODER_LEAD_PS + (vector + 1) * RELEASE_PS

    def first(latency):
        late = arrival + latency > tick
        return int(np.argmax(late)) if late.any() else VECTORS

    return first(1.0e6), first(0.0)


def missing_symbols(dn_errors, global_slot):
    symbols = set()
    for is_open, err_slot, k, training in dn_errors:
        k = int(k)
        if int(is_open) and int(err_slot) == global_slot and not int(training) and k % 8 != 7:
            group = 7 * (k // 8) + k % 8
            symbols.update(range(15 * group, 15 * group + 15))
    return symbols


def check_downlink(tally, config, truth, events, run, weights):
    slots = read_table(run / 'tx_slots.txt')
    dn_errors = read_table(run / 'dn_errors.txt')
    window_start = {int(frame) * SLOTS + int(slot): float(start)
                    for frame, slot, first, start in read_table(run / 'dn_windows.txt')}
    cal_end = None
    table = None
    checked_data = 0
    seen_cal = 0
    for frame, slot, blocks, muted, nonzero, cal in slots:
        frame, slot, blocks, muted, nonzero, cal = map(int, (frame, slot, blocks, muted, nonzero, cal))
        global_slot = frame * SLOTS + slot
        code = config['schedule'][slot]
        name = f'TX slot {global_slot} ({code})'
        path = run / f'tx_f{frame}_s{slot:02d}.hex'
        tx_start = air_start(events, global_slot) - L_TX_PS
        if cal:
            seen_cal += 1
            cal_end = air_start(events, global_slot + 1) + L_RX_PS
            table, bound, valid = scenario.coefficient_table(truth['cal'])
            # a converted slot next to a reset or a link stop is cut by it, like a data slot
            if disturbed(events, tx_start - SLOT_PS, tx_start + SLOT_PS):
                print(f'INFO {name}: calibration slot overlaps a domain reset, not compared')
                continue
            words, known = read_hex(path, 6)
            got = scenario.unpack_samples(words)
            expected = scenario.calibration_tx()
            wrong = np.count_nonzero((got != expected) & known)
            tally.check(blocks == 3840 and wrong == 0,
                        f'{name}: calibration pilots bit-exact, {blocks} blocks, {wrong} samples differ')
            tally.check(valid, f'{name}: coefficient table of the played response is valid')
            continue
        if code != 'D' or slot not in truth['dn']:
            continue
        if global_slot >= events['slots']:
            continue
        if disturbed(events, tx_start - SLOT_PS, tx_start + SLOT_PS):
            print(f'INFO {name}: slot overlaps a domain reset, not compared')
            continue
        boundary = tx_start - PRECODER_LEAD_PS
        pilot = active_pilot(events, global_slot, boundary)
        table_ready = cal_end is not None and cal_end < boundary - 5.0e6
        if pilot is None or not table_ready:
            tally.check(nonzero == 0, f'{name}: muted without weights or coefficients, {nonzero} nonzero')
            continue
        if not path.exists():
            tally.check(False, f'{name}: downlink data expected with weights of pilot slot {pilot}, '
                               f'but the slot was all zero')
            continue
        words, known = read_hex(path, 6)
        got = scenario.unpack_samples(words).reshape(VECTORS, ANTENNAS)
        known = known.reshape(VECTORS, ANTENNAS).all(axis=1)
        indices = truth['dn'][slot].copy()
        bound = scenario.coefficient_table(truth['cal'])[1]
        full = scenario.tx_samples(weights[pilot], table, bound, indices).reshape(VECTORS, ANTENNAS)

        # symbols lost to parity errors become zero symbols, so the vectors holding them
        # are compared with those levels at zero
        lost = missing_symbols(dn_errors, global_slot)
        levels_zero = np.ones(VECTORS * USERS, dtype=bool)
        levels_zero[list(lost)] = False
        parity = scenario.tx_samples_masked(weights[pilot], table, bound, indices, levels_zero)
        parity = parity.reshape(VECTORS, ANTENNAS)
        parity_vectors = np.zeros(VECTORS, dtype=bool)
        parity_vectors[[m // USERS for m in lost]] = True

        expected = np.where(parity_vectors[:, None], parity, full)
        match = np.all(got == expected, axis=1) & known
        zero = np.all(got == 0, axis=1) & known

        # The same symbols sent as index 8'h00 (level -15 - 15j) instead of zero symbols,
        # only to name the fault when the comparison fails.
        as_index0 = indices.copy()
        as_index0[list(lost)] = 0
        index0 = scenario.tx_samples(weights[pilot], table, bound, as_index0).reshape(VECTORS, ANTENNAS)

        # A late window loses the vectors that arrive after their release tick, from some
        # vector to the end of the slot, with a ragged edge. They are sent as zero symbols.
        prefix = 0
        while prefix < VECTORS and not match[prefix] and zero[prefix]:
            prefix += 1
        late = global_slot == events['late']
        bad = ~match & known
        first_lost = int(np.argmax(bad)) if bad.any() else VECTORS
        last_match = int(np.nonzero(match)[0].max()) if match.any() else -1
        lost_late = np.zeros(VECTORS, dtype=bool)
        if late:
            lost_late[first_lost:] = zero[first_lost:]
        wrong = np.count_nonzero(bad & ~lost_late)
        tally.check(wrong == 0, f'{name}: TX samples bit-exact with the model on weights of pilot slot '
                                f'{pilot}, {wrong} of {VECTORS - np.count_nonzero(lost_late)} vectors differ')
        tally.check(known.all(), f'{name}: every TX block received')
        if lost:
            same = np.count_nonzero(match & parity_vectors)
            tally.check(same == np.count_nonzero(parity_vectors),
                        f'{name}: {len(lost)} indices lost to parity errors sent as zero symbols in place')
            if same != np.count_nonzero(parity_vectors):
                as0 = np.count_nonzero(np.all(got == index0, axis=1) & parity_vectors)
                print(f'INFO {name}: {as0} of {np.count_nonzero(parity_vectors)} vectors with lost indices '
                      f'match index 8\'h00 in their place')
        if late:
            low, high = late_window_range(window_start.get(global_slot, 0.0), tx_start)
            edge = max(0, last_match - first_lost + 1)
            tally.check(first_lost < VECTORS and low <= first_lost <= high and edge <= LATE_EDGE,
                        f'{name}: late window, vectors from {first_lost} on sent as zero symbols '
                        f'(expected from {low} to {high}), edge of {edge} vectors (limit {LATE_EDGE})')
        else:
            tally.check(prefix == 0, f'{name}: no zero vectors at the slot start ({prefix})')
        checked_data += 1
    tally.check(seen_cal > 0, f'calibration slots seen on the TX link: {seen_cal}')
    tally.check(checked_data > 0, f'downlink slots compared bit-exact: {checked_data}')


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('config')
    parser.add_argument('run')
    parser.add_argument('--log', required=True)
    args = parser.parse_args()
    tally = Tally()
    run = Path(args.run)

    # the bench's own count goes into the total
    lines = Path(args.log).read_text().splitlines() if Path(args.log).exists() else []
    summaries = [SUMMARY.match(line) for line in lines]
    summaries = [m for m in summaries if m]
    if summaries:
        bench_passed, bench_failed = int(summaries[-1].group(1)), int(summaries[-1].group(2))
        tally.passed += bench_passed
        tally.failed += bench_failed
        print(f'INFO bench: {bench_passed} passed, {bench_failed} failed')
    else:
        tally.check(False, 'bench printed its summary line')

    events = read_events(run)
    if events is None or 'lock' not in events:
        tally.check(False, 'bench recorded its events and the link lock')
    else:
        config = scenario.read_config(args.config)
        truth = scenario.draw(config)
        weights = {pilot: scenario.weights_from_pilot(truth['rx'][pilot], config['mode'])
                   for pilot in events['set'] if pilot % SLOTS in truth['rx']}
        check_uplink(tally, config, truth, events, run, weights)
        check_downlink(tally, config, truth, events, run, weights)

    print(f'{tally.passed} passed, {tally.failed} failed')
    sys.exit(0 if tally.failed == 0 else 1)


if __name__ == '__main__':
    main()
