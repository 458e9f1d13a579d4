import numpy as np

from .formats import split_int, join_int
from .pilots import pilot_sequence
from .scale import coefficient_bound

ANTENNAS = 16
SUBCARRIERS = 1200
SYMBOLS = 7
BLOCKS = 100
REFERENCE = 0
PILOT_AMPLITUDE = 1024                      # I and Q of the pilot, 6 dB below full scale
COMB = 3                                    # antennas sharing one symbol
COEFFICIENT_ONE = 512                       # Q3.9
COEFFICIENT_MAX = 2047


# PILOT PATTERN

def sender(symbol, subcarrier):
    """Antenna that sends on (symbol, subcarrier) of a calibration slot, or -1.

    Symbol 0: the reference on every subcarrier. Symbols 1 to 5: antenna
    3 (symbol - 1) + (subcarrier mod 3) + 1. Symbol 6 is silent.
    """
    symbol = np.asarray(symbol)
    subcarrier = np.asarray(subcarrier)
    other = COMB * (symbol - 1) + subcarrier % COMB + 1
    return np.where(symbol == 0, REFERENCE, np.where((symbol >= 1) & (symbol <= 5), other, -1))


def pilot_signs():
    """+-1 +-j of every subcarrier, the uplink pilot sequence."""
    return pilot_sequence()


def transmit_slot():
    """TX samples of a calibration slot, integer complex (7, 1200, 16) [symbol, subcarrier, antenna]."""
    tx = np.zeros((SYMBOLS, SUBCARRIERS, ANTENNAS), dtype=complex)
    signs = pilot_signs()
    for symbol in range(SYMBOLS):
        antenna = sender(symbol, np.arange(SUBCARRIERS))
        sending = antenna >= 0
        tx[symbol, np.arange(SUBCARRIERS)[sending], antenna[sending]] = (
            PILOT_AMPLITUDE * signs[sending])
    return tx


# MEASUREMENT

def measure(rx):
    """Per-block sums of y conj(p) from the RX samples of a calibration slot.

    rx: integer complex (7, 1200, 16). Returns (h1, h2), int64 complex (100, 16):
    h1[b, a] sums symbol 0 at antenna a over the block's 12 subcarriers (reference to a),
    h2[b, a] sums the reference's samples over the 4 subcarriers that antenna a sends on
    (a to reference). Column 0 of both is zero.
    """
    y_i, y_q = split_int(rx)
    p_i, p_q = split_int(pilot_signs())
    c_i = y_i * p_i[None, :, None] + y_q * p_q[None, :, None]
    c_q = y_q * p_i[None, :, None] - y_i * p_q[None, :, None]
    h1_i = c_i[0].reshape(BLOCKS, 12, ANTENNAS).sum(axis=1)
    h1_q = c_q[0].reshape(BLOCKS, 12, ANTENNAS).sum(axis=1)
    h1_i[:, REFERENCE] = 0
    h1_q[:, REFERENCE] = 0
    h2_i = np.zeros((BLOCKS, ANTENNAS), dtype=np.int64)
    h2_q = np.zeros((BLOCKS, ANTENNAS), dtype=np.int64)
    subcarrier = np.arange(SUBCARRIERS)
    for symbol in range(1, 6):
        antenna = sender(symbol, subcarrier)
        block = subcarrier // 12
        np.add.at(h2_i, (block, antenna), c_i[symbol, :, REFERENCE])
        np.add.at(h2_q, (block, antenna), c_q[symbol, :, REFERENCE])
    return join_int(h1_i, h1_q), join_int(h2_i, h2_q)


def divide(h1, h2):
    """b = 512 h1 / (3 h2) in Q3.9, rounded half away from zero and saturated to 12 bits.

    With N = h1 conj(h2) and D = |h2|^2, each part is sign(N) floor((1024 |N| + 3 D) / (6 D)),
    clamped to 2047. Returns (b, ok); ok is False where D = 0.
    """
    a_i, a_q = split_int(h1)
    d_i, d_q = split_int(h2)
    n_i = a_i * d_i + a_q * d_q
    n_q = a_q * d_i - a_i * d_q
    d = d_i * d_i + d_q * d_q
    ok = d > 0
    safe = np.where(ok, d, 1)

    def part(n):
        q = (1024 * np.abs(n) + 3 * safe) // (6 * safe)
        return np.where(ok, np.sign(n) * np.minimum(q, COEFFICIENT_MAX), 0)

    return join_int(part(n_i), part(n_q)), ok


def coefficients(rx):
    """Table b (100, 16) in Q3.9 with b_ref = 512, its bounds B_a (16,) and the valid flag."""
    h1, h2 = measure(rx)
    b, ok = divide(h1, h2)
    b[:, REFERENCE] = COEFFICIENT_ONE
    ok[:, REFERENCE] = True
    return b, coefficient_bound(b), bool(np.all(ok))


# VALIDITY AND RELOCK

class Reciprocity:
    """Validity of the coefficient table and of the weight set seen by the precoder.

    Events follow the card's order. An RF relock invalidates the active table and the
    active weight set and discards a calibration capture or a weight set in progress, so
    downlink data resumes only when both were measured after the relock.
    """

    def __init__(self):
        self.table_valid = False
        self.shadow_ready = False
        self.capturing = False
        self.calibration_outstanding = False
        self.host_request = False
        self.weights_valid = False
        self.set_pending = False
        self.frozen_swap = False
        self.host_mute = False
        self.invalidations = 0

    # calibration
    def request(self):
        """CAL_CMD: the next downlink slot without an outstanding calibration is converted."""
        self.host_request = True

    def slot_type(self, scheduled):
        """Type of the next TX slot at pre_slot_start: a downlink slot becomes a calibration
        slot while the table is invalid or the host has asked for one, and no calibration is
        outstanding. Either kind of calibration slot takes the host's request."""
        wanted = not self.table_valid or self.host_request
        if scheduled == 2 and wanted and not self.calibration_outstanding:
            scheduled = 3
        if scheduled == 3:
            self.calibration_outstanding = True
            self.host_request = False
        return scheduled

    def capture_start(self):
        """A new capture overwrites a table that waits for its swap."""
        self.capturing = True
        self.shadow_ready = False

    def capture_end(self, ok=True):
        if self.capturing:
            self.shadow_ready = ok
        self.capturing = False
        self.calibration_outstanding = False

    # weight sets
    def pilot_received(self):
        self.set_pending = True

    def set_complete(self):
        if self.set_pending:
            self.weights_valid = True
        self.set_pending = False

    # downlink slot boundary
    def pre_freeze(self):
        self.frozen_swap = self.shadow_ready

    def pre_slot_start(self):
        """Apply the frozen pair; returns True when downlink data is muted in the new slot."""
        if self.frozen_swap:
            self.table_valid = True
            self.shadow_ready = False
            self.frozen_swap = False
        return self.soft_mute()

    def soft_mute(self):
        return not (self.table_valid and self.weights_valid) or self.host_mute

    # faults
    def relock(self):
        """rf_relock or loss of the reference: wset_invalidate is asserted."""
        self.table_valid = False
        self.shadow_ready = False
        self.frozen_swap = False
        self.capturing = False
        self.calibration_outstanding = False
        self.weights_valid = False
        self.set_pending = False
        self.invalidations += 1
