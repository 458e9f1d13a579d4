import sys
import pathlib
import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model.mimo import qr  # noqa: E402


def word(value):
    re = int(value.real) & 0x1FFFF
    im = int(value.imag) & 0x1FFFF
    return (re << 17) | im


def channel(rng, kind):
    shape = (qr.BLOCKS_PER_SET, qr.ANTENNAS, qr.USERS)
    if kind == 'rayleigh':
        h = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * 543.06 / np.sqrt(2)
    elif kind == 'extreme':
        values = [-65536, 65535, -1, 0, 1, 16383, -16384]
        h = rng.choice(values, size=shape) + 1j * rng.choice(values, size=shape)
    else:
        base = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * 543.06 / np.sqrt(2)
        base[..., 5] = base[..., 4] * (1 + 1e-3 * rng.standard_normal(shape[:2]))
        base[..., 3] = 0
        h = base
    h = np.clip(np.round(h.real), -65536, 65535) + 1j * np.clip(np.round(h.imag), -65536, 65535)
    return h


def main(out, kind, mode, sigma2, gain, seed):
    rng = np.random.default_rng(seed)
    h = channel(rng, kind)
    w = qr.qr_weights_blocks(h, mode, sigma2, gain)
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / 'h.hex', 'w') as f:
        for b in range(100):
            for u in range(6):
                for a in range(16):
                    f.write(f'{word(h[b, a, u]):09x}\n')
    with open(out / 'w.hex', 'w') as f:
        for b in range(100):
            for u in range(6):
                for a in range(16):
                    f.write(f'{word(w[b, u, a]):09x}\n')
    with open(out / 'params.txt', 'w') as f:
        f.write(f'{qr.MODES[mode]} {sigma2} {gain}\n')


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5]), int(sys.argv[6]))
