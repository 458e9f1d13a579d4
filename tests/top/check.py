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
TX_BLOCK_PS = 16 * 1.0e6 / 122.88
MUTE_LIMIT_PS = 2192 * 1.0e6 / 30.72           # one symbol, 71.4 us
RELOCK_EDGE_PS = 10.0e6                          # detector queue and pipeline around a relock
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
    events = {'set': {}, 'noset': set(), 'reset': [], 'fault': [], 'late': -1, 'crc': -1, 'frame': SLOTS,
              'counter': {}, 'forced': [], 'unclaimed': []}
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
        elif part[0] == 'fault':
            events['fault'].append((part[1], float(part[2]), float(part[3])))
        elif part[0] in ('trigger', 'lock'):
            events[part[0]] = float(part[1])
        elif part[0] in ('slots', 'late', 'crc', 'frame'):
            events[part[0]] = int(part[1])
        elif part[0] == 'counter':
            events['counter'][(part[1], part[2])] = (part[3] == '1', int(part[4]), float(part[5]))
        elif part[0] == 'forced':
            events['forced'].append(float(part[1]))
        elif part[0] == 'unclaimed':
            events['unclaimed'].append((int(part[1]), int(part[2]), part[3]))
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


def read_rx_slots(run):
    """Factor sets at the first and the last block of every RX slot the radio played, and
    whether the slot carried the calibration response."""
    return {int(global_slot): (int(first), int(last), bool(int(cal)))
            for global_slot, first, last, cal in read_table(run / 'rx_slots.txt')}


def factor_set(played, global_slot):
    """Factor set of a slot, None for a slot with a relock inside or one not played."""
    first, last, _ = played.get(global_slot, (None, None, False))
    return first if first == last else None


# TIMELINE

def air_start(events, slot):
    return events['trigger'] + slot * SLOT_PS


def rx_start(events, slot):
    return air_start(events, slot) + L_RX_PS


def cleared_by(events, boundary):
    """Latest core_clk reset and latest fault (relock, loss of the reference) before boundary."""
    reset = max([first for name, first, last in events['reset']
                 if name == 'core_clk' and first < boundary], default=None)
    fault = max([first for name, first, last in events['fault'] if first < boundary], default=None)
    return reset, fault


def active_pilot(events, slot, boundary):
    """The latest pilot slot before `slot` whose set was complete at the reader's boundary.

    A core_clk reset empties the weight readers, so a set published before it is not used.
    A relock or a loss of the reference drops every set whose pilot started before it.
    """
    reset, fault = cleared_by(events, boundary)
    best = None
    for pilot, done in events['set'].items():
        if not (pilot < slot and done < boundary):
            continue
        if reset is not None and done <= reset:
            continue
        if fault is not None and rx_start(events, pilot) <= fault:
            continue
        if best is None or pilot > best:
            best = pilot
    return best


def active_table(events, played, boundary):
    """The latest calibration slot whose response was complete 5 us before boundary and
    was measured after the last core_clk reset and the last fault, or None."""
    reset, fault = cleared_by(events, boundary)
    best = None
    for global_slot, (first, last, cal) in played.items():
        if not cal or first != last:
            continue
        if rx_start(events, global_slot + 1) >= boundary - 5.0e6:
            continue
        if reset is not None and rx_start(events, global_slot) <= reset:
            continue
        if fault is not None and rx_start(events, global_slot) <= fault:
            continue
        if best is None or global_slot > best:
            best = global_slot
    return best


def disturbed(events, start, end):
    """A reset of a data-path domain or a loss of the reference overlapping [start, end)
    leaves the slot unchecked. A loss lasts until the links are back.

    A qr_clk reset only drops the set in progress, which the set events show, and an
    eth_rx_clk reset touches the host port alone. A relock stops no link.
    """
    resets = [name for name, first, last in events['reset']
              if name not in ('eth_rx_clk', 'qr_clk') and first < end and last + 20.0e6 > start]
    # a slot that starts once the links are back is not disturbed by the loss
    losses = [name for name, first, last in events['fault']
              if name != 'relock' and first < end and last + 20.0e6 > start + SLOT_PS]
    return resets + losses


# UPLINK

def lost_vectors(rx_errors, frame, global_slot):
    """Vectors of the detector groups that miss a word of a corrupted block.

    The RX link drops every word that touches the block, and the detector drops a group of
    three vectors (16 words) whole when any of its words is missing.
    """
    vectors = set()
    for err_frame, err_slot, block, training in rx_errors:
        if int(err_frame) * frame + int(err_slot) != global_slot or int(training):
            continue
        first = 35 * int(block)
        for word in range(first // 3, (first + 34) // 3 + 1):
            group = word // 16
            vectors.update(range(3 * group, 3 * group + 3))
    return vectors


def check_uplink(tally, config, truth, events, run, weights, played):
    frame = events['frame']
    windows = read_table(run / 'up_windows.txt')
    rx_errors = read_table(run / 'rx_errors.txt')
    checked = 0
    for index, global_slot, slot, blocks, bad, complete, start in windows:
        index, global_slot, slot = int(index), int(global_slot), int(slot)
        code = config['schedule'][slot]
        name = f'up window {index} (slot {global_slot})'
        tally.check(global_slot % frame == slot, f'{name}: spare-block slot index {slot} matches its time')
        first_set = played.get(global_slot, (None, None, False))[0]
        if global_slot < 1 or slot not in truth['rx'][0] or code not in 'UP' or first_set is None:
            print(f'INFO {name}: slot type {code}, no played samples, not compared')
            continue
        boundary = rx_start(events, global_slot)
        start_ps, end_ps = boundary, boundary + SLOT_PS
        if disturbed(events, start_ps - SLOT_PS, end_ps):
            print(f'INFO {name}: slot overlaps a domain reset or a loss of the reference, not compared')
            continue
        relock = [first for _, first, _ in events['fault'] if start_ps <= first < end_ps]
        pilot = active_pilot(events, global_slot, boundary)
        if pilot is not None and pilot not in weights:
            tally.check(False, f'{name}: pilot slot {pilot} has no model weights, its slot was not played whole')
            continue
        if pilot is None:
            words, known = read_hex(run / f'up_w{index:03d}.hex', 4)
            tally.check(np.all(words[known] == 0),
                        f'{name}: no weight set before the slot, every soft symbol zero')
            continue
        expected = scenario.soft_symbols(weights[pilot], truth['rx'][first_set][slot])
        if code == 'P':
            expected[:scenario.SUBCARRIERS] = 0            # the pilot symbol is not detected
        expected = expected.reshape(-1)
        words, known = read_hex(run / f'up_w{index:03d}.hex', 4)
        got = scenario.unpack_soft(words)
        tally.check(known.all(), f'{name}: every up-link block received')
        lost = lost_vectors(rx_errors, frame, global_slot)
        mask = np.ones(VECTORS, dtype=bool)
        mask[list(lost)] = False
        if relock:
            # the detector drops its set at the relock, so the vectors received before it
            # are the model's and those after it zero, with an edge of RELOCK_EDGE_PS each way
            times = np.repeat(vector_times(boundary), USERS)
            before = times < relock[0] - RELOCK_EDGE_PS
            after = times >= relock[0] + RELOCK_EDGE_PS
            wrong = np.count_nonzero((got != expected) & np.repeat(mask, USERS) & known & before)
            late = np.count_nonzero((got != 0) & known & after)
            # a relock at the start of the slot leaves no vector before it to compare
            tally.check(wrong == 0 and late == 0 and (before.any() or relock[0] - boundary < RELOCK_EDGE_PS),
                        f'{name}: relock at {relock[0] / 1.0e6:.1f} us in the slot, {wrong} soft symbols '
                        f'before it differ from the model, {late} after it not zero')
            checked += 1
            continue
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


def late_window_tail(window_start, tx_start, first_lost):
    """Bounds on the lost vectors of a late window that arrive only after the next slot's
    release has started, for a down-link latency of 0 and of 1 us. These are dropped with
    the window and not counted as late. The release counts a late vector until then, also
    after its own last vector."""
    vector = np.arange(VECTORS)
    group = (USERS * vector + USERS - 1) // 15
    block = 8 * (group // 7) + group % 7
    arrival = window_start + (block + 1) * DOWN_BLOCK_PS
    next_start = tx_start + SLOT_PS - PRECODER_LEAD_PS
    lost = vector >= first_lost
    return (int(np.count_nonzero(lost & (arrival > next_start))),
            int(np.count_nonzero(lost & (arrival + 1.0e6 > next_start))))


def missing_symbols(dn_errors, global_slot):
    symbols = set()
    for is_open, err_slot, k, training in dn_errors:
        k = int(k)
        if int(is_open) and int(err_slot) == global_slot and not int(training) and k % 8 != 7:
            group = 7 * (k // 8) + k % 8
            symbols.update(range(15 * group, 15 * group + 15))
    return symbols


def vector_times(tx_start):
    """Start of the TX block that carries the last sample of each vector."""
    last_sample = ANTENNAS * np.arange(VECTORS) + ANTENNAS - 1
    return tx_start + (last_sample // 35) * TX_BLOCK_PS


def check_fault_slot(tally, name, got, known, expected, tx_start, fault):
    """A data slot with a relock or a loss of the reference in it: the vectors sent before the
    fault are the model's, and no sample is sent later than one symbol after it."""
    kind, first, _ = fault
    times = vector_times(tx_start)
    known_vectors = known.all(axis=1)
    nonzero = np.any(got != 0, axis=1) & known.any(axis=1)
    after = times >= first + MUTE_LIMIT_PS
    late_data = np.count_nonzero(nonzero & after)
    last_data = times[nonzero].max() if nonzero.any() else tx_start
    tally.check(late_data == 0,
                f'{name}: {kind} at {first / 1.0e6:.1f} us, last nonzero vector sent '
                f'{(last_data - first) / 1.0e6:.1f} us after it (limit {MUTE_LIMIT_PS / 1.0e6:.1f} us), '
                f'{late_data} vectors later')
    if expected is not None:
        # the block on the lanes at the fault is cut by it
        before = (times + TX_BLOCK_PS <= first) & known_vectors
        wrong = np.count_nonzero(before & ~np.all(got == expected, axis=1))
        # a fault after the precoder's slot start but before the TX slot has nothing before it
        tally.check((before.any() or first < tx_start) and wrong == 0,
                    f'{name}: {np.count_nonzero(before)} vectors before the {kind} bit-exact with the model, '
                    f'{wrong} differ')


def check_downlink(tally, config, truth, events, run, weights, played):
    frame = events['frame']
    slots = read_table(run / 'tx_slots.txt')
    dn_errors = read_table(run / 'dn_errors.txt')
    window_start = {int(w_frame) * frame + int(slot): float(start)
                    for w_frame, slot, first, start in read_table(run / 'dn_windows.txt')}
    tables = {}
    checked_data = 0
    seen_cal = 0
    summary = {'late_zero': None, 'late_tail': None, 'late_slot': None, 'clipped': 0, 'data_slots': []}
    resumed = {start: None for _, start, _ in events['fault']}
    for tx_frame, slot, blocks, muted, nonzero, cal in slots:
        tx_frame, slot, blocks, muted, nonzero, cal = map(int, (tx_frame, slot, blocks, muted, nonzero, cal))
        global_slot = tx_frame * frame + slot
        code = config['schedule'][slot]
        name = f'TX slot {global_slot} ({code})'
        path = run / f'tx_f{tx_frame}_s{slot:02d}.hex'
        tx_start = air_start(events, global_slot) - L_TX_PS
        if cal:
            seen_cal += 1
            cal_set = factor_set(played, global_slot)
            if cal_set is not None:
                valid = scenario.coefficient_table(truth['cal'][cal_set])[2]
                tally.check(valid, f'{name}: coefficient table of the played response is valid')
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
            continue
        if code != 'D' or slot not in truth['dn']:
            continue
        if global_slot >= events['slots']:
            continue
        boundary = tx_start - PRECODER_LEAD_PS
        pilot = active_pilot(events, global_slot, boundary)
        cal_slot = active_table(events, played, boundary)
        # the precoder works on the slot from its own slot start on
        inside = [fault for fault in events['fault'] if boundary <= fault[1] < tx_start + SLOT_PS]
        after_fault = cleared_by(events, boundary)[1] is not None

        # after a relock or a loss of the reference nothing is sent on older weights or
        # coefficients, whatever else disturbs the slot
        if (pilot is None or cal_slot is None) and not inside and (after_fault or
                                                                   not disturbed(events, tx_start - SLOT_PS,
                                                                                 tx_start + SLOT_PS)):
            what = 'weights' if pilot is None else 'coefficients'
            if after_fault:
                what += ' measured after the fault'
            tally.check(nonzero == 0, f'{name}: muted without {what}, {nonzero} nonzero')
            continue
        if disturbed(events, tx_start - SLOT_PS, tx_start + SLOT_PS) and not inside:
            print(f'INFO {name}: slot overlaps a domain reset or a loss of the reference, not compared')
            continue
        expected = None
        if pilot is not None and pilot not in weights:
            tally.check(False, f'{name}: pilot slot {pilot} has no model weights, its slot was not played whole')
            continue
        if pilot is not None and cal_slot is not None:
            if cal_slot not in tables:
                tables[cal_slot] = scenario.coefficient_table(truth['cal'][played[cal_slot][0]])
            table, bound, _ = tables[cal_slot]
            indices = truth['dn'][slot].copy()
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
            summary['clipped'] += scenario.tx_clipped(weights[pilot], table, bound, indices)
        if not path.exists():
            if inside:
                tally.check(expected is None or inside[0][1] < tx_start,
                            f'{name}: no TX data before the {inside[0][0]} in the slot')
            else:
                tally.check(False, f'{name}: downlink data expected with weights of pilot slot {pilot}, '
                                   f'but the slot was all zero')
            continue
        words, known = read_hex(path, 6)
        got = scenario.unpack_samples(words).reshape(VECTORS, ANTENNAS)
        known_samples = known.reshape(VECTORS, ANTENNAS)
        if inside:
            check_fault_slot(tally, name, got, known_samples, expected, tx_start, inside[0])
            continue
        known = known_samples.all(axis=1)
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
                                f'{pilot} and the table of slot {cal_slot}, '
                                f'{wrong} of {VECTORS - np.count_nonzero(lost_late)} vectors differ')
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
            summary['late_zero'] = int(np.count_nonzero(lost_late))
            summary['late_slot'] = global_slot
            summary['late_tail'] = late_window_tail(window_start.get(global_slot, 0.0), tx_start, first_lost)
        else:
            tally.check(prefix == 0, f'{name}: no zero vectors at the slot start ({prefix})')
        for start in resumed:
            if resumed[start] is None and start < boundary and wrong == 0:
                resumed[start] = global_slot
        checked_data += 1
        summary['data_slots'].append(global_slot)
    tally.check(seen_cal > 0, f'calibration slots seen on the TX link: {seen_cal}')
    tally.check(checked_data > 0, f'downlink slots compared bit-exact: {checked_data}')
    for name, start, _ in events['fault']:
        tally.check(resumed[start] is not None,
                    f'downlink data after the {name} at {start / 1.0e6:.1f} us resumed bit-exact in slot '
                    f'{resumed[start]}')
    return summary


def check_unclaimed(tally, config, truth, events, run, weights, played):
    """The first downlink window after a window that no release claimed is sent whole.

    The window is compared in full whatever the event before it disturbed, so each vector
    of the slot must equal the model's on the set and the table in force at its start.
    """
    frame = events['frame']
    for global_slot, unclaimed, name in events['unclaimed']:
        label = f'TX slot {global_slot} after the unclaimed window of slot {unclaimed} ({name} reset)'
        slot = global_slot % frame
        tx_start = air_start(events, global_slot) - L_TX_PS
        boundary = tx_start - PRECODER_LEAD_PS
        pilot = active_pilot(events, global_slot, boundary)
        cal_slot = active_table(events, played, boundary)
        if pilot is None or cal_slot is None or pilot not in weights or slot not in truth['dn']:
            tally.check(False, f'{label}: weights of pilot slot {pilot} and the table of slot {cal_slot} '
                               f'in force, so that the slot can be compared')
            continue
        table, bound, _ = scenario.coefficient_table(truth['cal'][played[cal_slot][0]])
        expected = scenario.tx_samples(weights[pilot], table, bound, truth['dn'][slot].copy())
        expected = expected.reshape(VECTORS, ANTENNAS)
        path = run / f'tx_f{global_slot // frame}_s{slot:02d}.hex'
        if not path.exists():
            tally.check(False, f'{label}: every vector precoded and sent, but the slot was all zero')
            continue
        words, known = read_hex(path, 6)
        got = scenario.unpack_samples(words).reshape(VECTORS, ANTENNAS)
        sent = known.reshape(VECTORS, ANTENNAS).all(axis=1)
        wrong = ~(np.all(got == expected, axis=1) & sent)
        zero = np.all(got == 0, axis=1) & sent
        first = int(np.argmax(wrong)) if wrong.any() else -1
        tally.check(not wrong.any(),
                    f'{label}: every vector precoded and sent, {np.count_nonzero(wrong)} of {VECTORS} differ '
                    f'({np.count_nonzero(wrong & zero)} of them zero, the first vector {first}), on weights of '
                    f'pilot slot {pilot} and the table of slot {cal_slot}')


# EVENT COUNTERS

COUNTERS = ['SMP_WORDS', 'TX_WORDS', 'SOFT_VECTORS', 'QAM_VECTORS', 'READER_ERRORS', 'EST_PILOTS',
            'EST_DROPS', 'SETS_PUBLISHED', 'SETS_DISCARDED', 'DET_OVERRUNS', 'PRE_DROPPED',
            'PRE_OVERFLOWS', 'TX_CLIPPED', 'CAL_FAILURES', 'TX_FIFO_DROPS', 'UP_FIFO_DROPS',
            'QAM_MISSING', 'QAM_LATE', 'QAM_UNMATCHED', 'RX_RELOCKS']
SLOT_WORDS = ANTENNAS * VECTORS // 3           # stream words of one slot, 44,800
NO_LIMIT = 2**32 - 1


def counter_bounds(config, events, run, downlink):
    """(low, high, reason) of every counter at the end of the run.

    The core_clk counters restart with a core_clk reset and with the PLL reset of a loss of
    the reference, RX_RELOCKS with an rx_sclk reset. Events between the start and the end of
    such a reset may or may not have been counted. Counts that need the data path to run
    without a reset or a link stop are checked exactly only in runs without one.
    """
    frame = events['frame']
    schedule = config['schedule']
    end_time = events['counter'][('SMP_WORDS', 'end')][2]

    def code(slot):
        return schedule[slot % frame]

    losses = [(first, last) for name, first, last in events['fault'] if name in ('ref_loss', 'osc_ref_loss')]
    clears = [(first, last) for name, first, last in events['reset'] if name == 'core_clk'] + losses
    after, since = max(clears) if clears else (0.0, events['lock'])
    since = max(since, events['lock'])
    quiet = not losses and not [name for name, _, _ in events['reset'] if name not in ('qr_clk', 'eth_rx_clk')]
    # nothing but a qr_clk or eth_rx_clk reset or a relock after the last clear
    settled = not [name for name, first, _ in events['reset'] + events['fault']
                   if name not in ('qr_clk', 'eth_rx_clk', 'relock') and first > after]
    bounds = {}

    # pilots and weight sets
    possible = [p for p in range(events['slots'] + 1) if code(p) == 'P'
                and rx_start(events, p) >= max(after, events['lock']) and rx_start(events, p) + SLOT_PS <= end_time]
    sure = [p for p in possible if rx_start(events, p) >= since and p in events['set']
            and not disturbed(events, rx_start(events, p) - SLOT_PS, rx_start(events, p) + SLOT_PS)]
    bounds['EST_PILOTS'] = (len(sure), len(possible), f'pilot slots {sure} estimated, {possible} possible')
    bounds['EST_DROPS'] = (0, len(possible) - len(sure), 'a drop only for a disturbed pilot')
    qr_cuts = [first for name, first, last in events['reset'] if name == 'qr_clk' and first >= after
               and any(events['trigger'] + p * SLOT_PS + 71.875e6 <= first <= done
                       for p, done in events['set'].items())]
    faults = [first for _, first, _ in events['fault']]
    published = [p for p in sure if not any(rx_start(events, p) <= f <= events['set'][p] for f in faults)]
    seen = [p for p in possible if p in events['set'] or p in events['noset']]
    bounds['SETS_PUBLISHED'] = (len(published), len(seen), f'weight sets of pilot slots {published} seen')
    bounds['SETS_DISCARDED'] = (len(qr_cuts), len(qr_cuts) + len(seen) - len(published),
                                f'{len(qr_cuts)} qr_clk resets during a set')

    # RF relocks, counted from the first header after an rx_sclk reset
    rx_reset = max([first for name, first, _ in events['reset'] if name == 'rx_sclk'], default=0.0)
    # a relock forced inside the core at a reader's switch has no EPOCH change
    relocks = [first for name, first, _ in events['fault'] if name == 'relock' and first > rx_reset
               and first not in events['forced']]
    bounds['RX_RELOCKS'] = (1 + len(relocks), 1 + len(relocks), f'first header and {len(relocks)} EPOCH changes')

    # streams
    tx_rows = [(int(f) * frame + int(slot), int(muted), int(cal))
               for f, slot, blocks, muted, nonzero, cal in read_table(run / 'tx_slots.txt')
               if code(int(slot)) in 'DC' or int(cal)]
    tx_sent = [s for s, muted, _ in tx_rows
               if muted == 0 and air_start(events, s) - L_TX_PS >= since and s < events['slots']]
    tx_maybe = [s for s, _, _ in tx_rows if air_start(events, s) - L_TX_PS >= after and s <= events['slots']]
    cal_slots = [s for s, _, cal in tx_rows if cal and air_start(events, s) - L_TX_PS >= since]
    rx_errors = read_table(run / 'rx_errors.txt')
    up_slots = [s for s in range(events['slots'] + 1) if code(s) in 'UP'
                and rx_start(events, s) >= since and rx_start(events, s) + SLOT_PS <= end_time]
    lost = sum(len(lost_vectors(rx_errors, frame, s)) for s in up_slots)
    rx_full = [s for s in range(events['slots'] + 1) if rx_start(events, s) >= since
               and rx_start(events, s) + SLOT_PS <= end_time]
    rx_any = [s for s in range(events['slots'] + 1) if rx_start(events, s) + SLOT_PS > max(after, 0.0)
              and rx_start(events, s) < end_time]
    if quiet:
        bounds['TX_WORDS'] = (SLOT_WORDS * len(tx_sent), SLOT_WORDS * len(tx_sent), f'downlink slots {tx_sent} sent')
        bounds['QAM_VECTORS'] = (VECTORS * len(tx_sent), VECTORS * len(tx_sent), f'downlink slots {tx_sent} released')
        bounds['SOFT_VECTORS'] = (VECTORS * len(up_slots) - lost, VECTORS * len(up_slots) - lost,
                                  f'uplink and pilot slots {up_slots}, {lost} vectors dropped at corrupted headers')
    else:
        bounds['TX_WORDS'] = (SLOT_WORDS * len(tx_sent), SLOT_WORDS * len(tx_maybe), 'downlink slots around resets')
        bounds['QAM_VECTORS'] = (VECTORS * len(tx_sent), VECTORS * len(tx_maybe), 'downlink slots around resets')
        bounds['SOFT_VECTORS'] = (VECTORS * len(up_slots) - lost - VECTORS * len(disturbed_slots(events, up_slots)),
                                  VECTORS * (len(up_slots) + 2), 'uplink slots around resets')
    bounds['SMP_WORDS'] = (SLOT_WORDS * len(rx_full) - 35 * 4 * len(rx_errors)
                           - SLOT_WORDS * len(disturbed_slots(events, rx_full)),
                           SLOT_WORDS * len(rx_any), f'RX slots {rx_full} whole, {rx_any} in part')

    # down-link release, from the late window seen on the TX link
    late_zero = downlink['late_zero'] or 0
    if downlink['late_slot'] is not None and air_start(events, downlink['late_slot']) - L_TX_PS < after:
        late_zero = 0
    if quiet or settled:
        # a calibration slot releases its vectors but sends pilots, and none may be missing there either
        bounds['QAM_MISSING'] = (late_zero, late_zero,
                                 f'{late_zero} vectors of the late window sent as zero, none in calibration '
                                 f'slots {cal_slots}')
    else:
        bounds['QAM_MISSING'] = (late_zero, NO_LIMIT, 'the late window, and any slot around a reset')
    if quiet:
        if downlink['late_tail'] is not None:
            tail_low, tail_high = downlink['late_tail']
            bounds['QAM_LATE'] = (late_zero - tail_high, late_zero - tail_low,
                                  f'the late window\'s zero vectors less {tail_low} to {tail_high} that arrive '
                                  f'after the next slot\'s release has started')
        else:
            bounds['QAM_LATE'] = (0, 0, 'no late window')
        bounds['QAM_UNMATCHED'] = (0, 0, 'every downlink slot had its window')
    else:
        bounds['QAM_LATE'] = (0, NO_LIMIT, 'resets in the run')
        bounds['QAM_UNMATCHED'] = (0, NO_LIMIT, 'resets in the run')

    # events that a run without resets never has
    clipped = downlink['clipped']
    if quiet:
        for name in ('DET_OVERRUNS', 'PRE_DROPPED', 'PRE_OVERFLOWS', 'CAL_FAILURES',
                     'TX_FIFO_DROPS', 'UP_FIFO_DROPS'):
            bounds[name] = (0, 0, 'no reset or link stop in the run')
        forced = len(events['forced'])
        bounds['READER_ERRORS'] = (forced, forced, f'{forced} requests refused by a relock forced at the switch')
        bounds['TX_CLIPPED'] = ((1, clipped) if clipped else (0, 0)) + (f'{clipped} components clamped by the model',)
    else:
        for name in ('READER_ERRORS', 'DET_OVERRUNS', 'PRE_DROPPED', 'PRE_OVERFLOWS', 'CAL_FAILURES',
                     'TX_FIFO_DROPS', 'UP_FIFO_DROPS', 'TX_CLIPPED'):
            bounds[name] = (0, NO_LIMIT, 'resets in the run')
    return bounds


def disturbed_slots(events, slots):
    return [s for s in slots if disturbed(events, rx_start(events, s) - SLOT_PS, rx_start(events, s) + SLOT_PS)]


def check_counters(tally, config, events, run, downlink):
    counts = events['counter']
    missing = [f'{name} {when}' for name in COUNTERS for when in ('start', 'end')
               if not counts.get((name, when), (False,))[0]]
    tally.check(not missing, f'event counters read once the links were up and at the end, missing {missing}')
    if missing:
        return

    # once the links are up only the sample stream and the first RF epoch have been counted
    for name in COUNTERS:
        value = counts[(name, 'start')][1]
        low, high = {'SMP_WORDS': (1, SLOT_WORDS), 'RX_RELOCKS': (1, 1)}.get(name, (0, 0))
        tally.check(low <= value <= high, f'counter {name} once the links are up: {value}, expected {low} to {high}')

    for name, (low, high, reason) in counter_bounds(config, events, run, downlink).items():
        value = counts[(name, 'end')][1]
        expected = f'{low}' if low == high else f'{low} to {high}'
        tally.check(low <= value <= high, f'counter {name} at the end: {value}, expected {expected} ({reason})')

    # after each pilot's estimate and before its weight set
    frame = events['frame']
    for (name, when), (ok, value, time) in sorted(counts.items()):
        if name != 'EST_PILOTS' or not when.startswith('pilot'):
            continue
        pilot = int(when[5:])
        published = counts.get(('SETS_PUBLISHED', when))
        if published is None or not ok or not published[0]:
            tally.check(False, f'counters after the estimate of pilot slot {pilot} read')
            continue
        earlier = [p for p in range(pilot + 1) if config['schedule'][p % frame] == 'P'
                   and rx_start(events, p) >= events['lock']]
        sets_before = [p for p in events['set'] if p < pilot]
        if (disturbed(events, rx_start(events, earlier[0]) - SLOT_PS, time) or pilot not in events['set']
                or events['set'][pilot] <= published[2] or len(sets_before) != len(earlier) - 1):
            print(f'INFO counters after the estimate of pilot slot {pilot}: {value} pilots, {published[1]} sets, '
                  f'not compared')
            continue
        missing = counts.get(('QAM_MISSING', when))
        if missing is not None:
            print(f'INFO QAM_MISSING after the estimate of pilot slot {pilot}: {missing[1]}')
        tally.check(value == len(earlier) and published[1] == len(sets_before),
                    f'counter EST_PILOTS and SETS_PUBLISHED after the estimate of pilot slot {pilot}: {value} and '
                    f'{published[1]}, expected {len(earlier)} and {len(sets_before)}')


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
        played = read_rx_slots(run)
        weights = {}
        for pilot in events['set']:
            pilot_set = factor_set(played, pilot)
            if pilot_set is not None and pilot % events['frame'] in truth['rx'][pilot_set]:
                weights[pilot] = scenario.weights_from_pilot(truth['rx'][pilot_set][pilot % events['frame']],
                                                             config['mode'])
        check_uplink(tally, config, truth, events, run, weights, played)
        downlink = check_downlink(tally, config, truth, events, run, weights, played)
        check_unclaimed(tally, config, truth, events, run, weights, played)
        check_counters(tally, config, events, run, downlink)

    print(f'{tally.passed} passed, {tally.failed} failed')
    sys.exit(0 if tally.failed == 0 else 1)


if __name__ == '__main__':
    main()
