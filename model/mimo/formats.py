import numpy as np

# SIGNAL LEVELS
SAMPLE_BITS = 12
SAMPLE_MAX = 2**(SAMPLE_BITS - 1) - 1
SAMPLE_MIN = -2**(SAMPLE_BITS - 1)
G_RX = 192                                  # LSB RMS for a unit-power user through a unit channel
QAM_NORM = np.sqrt(170.0)                   # level to unit power
SOFT_PER_LEVEL = 8                          # odd level L at 8L
SOFT_UNIT = SOFT_PER_LEVEL * QAM_NORM       # soft LSB per unit amplitude
PILOT_GAIN = 2.0 * np.sqrt(2.0)             # estimate per unit channel and unit G_rx

# CHANNEL AND NOISE
SNR_DB = 30.0
NOISE_VAR = 10.0**(-SNR_DB / 10.0)          # per antenna and subcarrier, one user's power = 1
FACTOR_SPREAD_DB = 1.0                      # radio factor amplitude, uniform in +-1 dB

# NUMEROLOGY
ANTENNAS = 16
USERS = 6
BLOCK_SUBCARRIERS = 12
UPLINK_DATA_SYMBOLS = 6                     # symbols 1 to 6 of a pilot slot
DOWNLINK_SYMBOLS = 7
BLOCKS_PER_SLOT = 100


def round_half_up(value):
    return np.floor(value + 0.5)


def saturate(value, bits):
    top = 2**(bits - 1) - 1
    return np.clip(value, -top - 1, top)


def quantize_complex(value, bits):
    """Round I and Q to integers and saturate; also return the clipped-component count."""
    real = round_half_up(value.real)
    imag = round_half_up(value.imag)
    top = 2**(bits - 1) - 1
    clipped = int(np.count_nonzero((real > top) | (real < -top - 1))
                  + np.count_nonzero((imag > top) | (imag < -top - 1)))
    out = saturate(real, bits) + 1j * saturate(imag, bits)
    return out, clipped


def is_integer_complex(value, bits):
    value = np.asarray(value)
    parts = (value.real, value.imag)
    top = 2**(bits - 1) - 1
    return all(np.all(part == np.round(part)) and np.all(part <= top) and np.all(part >= -top - 1)
               for part in parts)


def split_int(value):
    """Complex array of integer values to int64 I and Q."""
    value = np.asarray(value)
    return value.real.astype(np.int64), value.imag.astype(np.int64)


def join_int(real, imag):
    return np.asarray(real, dtype=np.float64) + 1j * np.asarray(imag, dtype=np.float64)
