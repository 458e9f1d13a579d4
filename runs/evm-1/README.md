# EVM run 1: fixed-point chain against the float64 reference

We ran the full chain of the reference model on 10,000 blocks (20 segments of 500 blocks, each with its own radio factors and calibration slot) to set and confirm the specification's EVM bars. Every unit in the chain was its own unit model (qr.py, detector.py, precoder.py, scale.py and calibration.py), and no float stand-in was used.

## Commands

```
python3 model/evm_report.py --blocks 10000 --seed 1
python3 model/evm_report.py --blocks 2000 --seed 1 --hermitian
python3 model/evm_report.py --blocks 10000 --seed 1 --calibration-loss-db 17.6
```

The 8-bit mantissa case was run with `precoder.MANTISSA_BITS = 8` set before `system.simulate(2000, seed=1, modes=('mmse',))`, as a planted fault.

## Model state

The repository was at commit 36874d5, with the model files not yet committed. Their SHA-256 sums at the time of the run:

| File | SHA-256 (first 16 digits) |
|---|---|
| calibration.py | 6d1ffff818284f86 |
| channel.py | f90ba8386df989f8 |
| detector.py | f8553d60b87dde15 |
| estimator.py | 7dccdb9c51372fc8 |
| evm.py | af8733d9a40e3f3e |
| float_ref.py | d18e48218de8927c |
| formats.py | bc8b6d2dce110722 |
| pilots.py | 1599ebac9254cc50 |
| precoder.py | 3b1f6cd733d10b24 |
| qam.py | f0cd5987502793fd |
| qr.py | 54564d0d1200ca57 |
| scale.py | c340405fef5f9013 |
| system.py | 0d51a0cd95962706 |

## Results

EVM in dB per user, 10,000 blocks:

```
path       chain    user0   user1   user2   user3   user4   user5
mmse       fixed   -33.90  -33.72  -33.71  -33.81  -33.73  -33.94
mmse       float   -34.09  -33.90  -33.89  -33.99  -33.91  -34.13
mmse       delta     0.19    0.18    0.18    0.18    0.18    0.19
zf         fixed   -33.90  -33.72  -33.71  -33.81  -33.73  -33.94
zf         float   -34.09  -33.90  -33.89  -33.99  -33.91  -34.13
zf         delta     0.19    0.18    0.18    0.19    0.18    0.19
conjugate  fixed    -5.66   -5.43   -5.41   -5.56   -5.44   -5.69
conjugate  float    -4.74   -4.48   -4.46   -4.63   -4.50   -4.78
conjugate  delta    -0.92   -0.95   -0.95   -0.93   -0.94   -0.91
downlink   fixed   -28.77  -28.93  -28.91  -28.72  -29.05  -28.68
downlink   float   -28.80  -28.95  -28.93  -28.75  -29.07  -28.70
downlink   delta     0.02    0.02    0.02    0.02    0.02    0.02
rx clipped 13 of 26880000 components (4.84e-07)
tx clipped 0 of 26880000 components, RMS 216.2 LSB
scale below exact peak bound: mean 1.82 dB, range 1.09 to 2.19 dB over 100 slots
bar mmse within 0.50 dB: pass
bar downlink within 0.10 dB: pass
```

| Case | Downlink difference, range over users | Bar 0.1 dB |
|---|---|---|
| Nominal, W^T, 10,000 blocks | 0.02 | pass |
| W^H, 2,000 blocks | 41.3 to 48.5 | fail (exit 1) |
| Calibration pilot 17.6 dB weaker, 10,000 blocks | 0.50 to 0.53 | fail (exit 1) |
| 8-bit precoder mantissas, 2,000 blocks | 0.22 to 0.30 | fail |

With W^H the users' EVM after equalization was +12.0 to +19.6 dB against -28.6 to -29.5 dB for the float reference, so a conjugation error cannot pass the downlink check.

## Notes

- The uplink difference of 0.18 to 0.19 dB is almost all soft-symbol rounding (0.16 dB expected at -34 dB EVM), well inside the requirement's 0.5 dB.
- Conjugate detection comes out 0.9 dB better in fixed point, because the 8-bit soft symbols clip its large interference terms.
- The nominal downlink difference rests on the calibration slot model (pilot at its TX level, 47.6 dB SNR per subcarrier). With the pilot at G_rx (30 dB SNR) the coefficient noise alone fails the 0.1 dB bar.
- The global scale sat 1.1 to 2.2 dB below the exact peak bound of its own weights and coefficients. This is power given away by the magnitude estimates of the bound, and it is not part of the EVM difference, because the reference uses the card's scale.
- Not run: other SNRs, other user counts, correlated channels, and the full 7-symbol uplink slots without pilots.
