import numpy as np


class EvmAccumulator:
    """Error and reference power per user, summed over chunks of blocks."""

    def __init__(self, users):
        self.error = np.zeros(users)
        self.power = np.zeros(users)
        self.count = 0

    def add(self, estimate, reference):
        self.error += np.sum(np.abs(estimate - reference)**2, axis=(0, 2))
        self.power += np.sum(np.abs(reference)**2, axis=(0, 2))
        self.count += estimate.shape[0]

    def db(self):
        return 10.0 * np.log10(self.error / self.power)


def block_gain(received, reference):
    """Least-squares complex gain per block and user, over the block's vectors."""
    return (np.sum(received * np.conj(reference), axis=-1)
            / np.sum(np.abs(reference)**2, axis=-1))


def equalize(received, reference):
    return received / block_gain(received, reference)[..., None]
