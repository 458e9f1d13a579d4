import numpy as np

from .formats import USERS, BLOCK_SUBCARRIERS

SUBCARRIERS = 1200


def prbs15(count):
    """c(i) of x^15 + x^14 + 1, c(0) to c(14) all ones."""
    bits = np.ones(max(count, 15), dtype=np.int64)
    for i in range(15, count):
        bits[i] = bits[i - 14] ^ bits[i - 15]
    return bits[:count]


def pilot_sequence():
    """QPSK pilot of every subcarrier of the pilot symbol as integers +-1 +-j."""
    bits = prbs15(2 * SUBCARRIERS).reshape(SUBCARRIERS, 2)
    return (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])


def pilot_owner(subcarrier):
    return (np.asarray(subcarrier) % BLOCK_SUBCARRIERS) % USERS


def block_pilots(blocks):
    """Pilot grid of blocks 0 to 99 repeated, shape (blocks, 6 users, 12 subcarriers).

    Entry [b, u, k] is the integer pilot that user u sends on subcarrier k of block b,
    zero where user u is silent.
    """
    sequence = pilot_sequence().reshape(-1, BLOCK_SUBCARRIERS)
    block_index = np.arange(blocks) % sequence.shape[0]
    grid = np.zeros((blocks, USERS, BLOCK_SUBCARRIERS), dtype=complex)
    for user in range(USERS):
        for k in (user, user + USERS):
            grid[:, user, k] = sequence[block_index, k]
    return grid
